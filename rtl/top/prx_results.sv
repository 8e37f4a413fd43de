// -----------------------------------------------------------------------------
// prx_results.sv  Result memories, stream and overrun
// -----------------------------------------------------------------------------

module prx_results
  import prx_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Partition dumps
  input  logic [PARTITIONS-1:0]           acc_valid,
  input  logic [PARTITIONS-1:0][31:0]     acc_data,

  // Result stream
  output logic [31:0]                     res_data,
  output logic                            res_valid,
  output logic                            res_last,
  input  logic                            res_ready,

  // State and overrun
  output logic                            dump_active,
  output logic                            stream_busy,
  output logic                            overrun_event,
  output logic [15:0]                     overrun_count
);

  localparam int FIFO_DEPTH = 4;

  logic [PARTITIONS-1:0][7:0]             dump_word;
  logic                                   dump_keep;
  logic                                   keep_now;
  logic [PARTITIONS-1:0]                  write_enable;

  logic [9:0]                             read_pointer;
  logic                                   read_all_sent;
  logic [2:0]                             reads_held;
  logic                                   read_start;
  logic                                   read_start_q;
  logic [1:0]                             read_memory;
  logic [7:0]                             read_address;
  logic                                   read_last;
  logic                                   pipe_valid_1;
  logic [1:0]                             pipe_memory_1;
  logic                                   pipe_last_1;
  logic                                   pipe_valid_2;
  logic [1:0]                             pipe_memory_2;
  logic                                   pipe_last_2;

  logic [PARTITIONS-1:0]                  memory_enable;
  logic [PARTITIONS-1:0][7:0]             memory_address;
  logic [PARTITIONS-1:0][31:0]            memory_q;

  logic [FIFO_DEPTH-1:0][32:0]            fifo;
  logic [1:0]                             fifo_write;
  logic [1:0]                             fifo_read;
  logic [2:0]                             fifo_count;
  logic                                   pop;
  logic                                   sent_last;

  // ---------------------------------------------------------------------------
  // Dump capture and overrun
  // ---------------------------------------------------------------------------

  // The decision to keep or drop a dump is taken on its first word, and
  // partition 0 marks the dump for all four. Each memory stands above its
  // partition, so the dump is written straight from the partition's output
  // registers.
  assign keep_now     = dump_active ? dump_keep : !stream_busy;
  assign write_enable = acc_valid & {PARTITIONS{keep_now}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_word <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (acc_valid[p]) begin
          dump_word[p] <= dump_word[p] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active   <= 1'b0;
      dump_keep     <= 1'b0;
      overrun_event <= 1'b0;
      overrun_count <= '0;
    end else begin
      overrun_event <= 1'b0;
      if (acc_valid[0] && !dump_active) begin
        dump_active <= 1'b1;
        dump_keep   <= !stream_busy;
        if (stream_busy) begin
          overrun_event <= 1'b1;
          if (overrun_count != 16'hFFFF) begin
            overrun_count <= overrun_count + 16'd1;
          end
        end
      end
      if (acc_valid[0] && dump_word[0] == 8'hFF) begin
        dump_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream reads
  // ---------------------------------------------------------------------------

  // Reads in flight and words in the FIFO are counted together, so that a
  // read in flight always has room when res_ready falls.
  assign read_start = stream_busy && !read_all_sent && (reads_held != 3'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy     <= 1'b0;
      read_pointer    <= '0;
      read_all_sent <= 1'b0;
      reads_held      <= '0;
      read_start_q      <= 1'b0;
      read_memory     <= '0;
      read_address    <= '0;
      read_last       <= 1'b0;
    end else begin
      reads_held <= reads_held + 3'(read_start) - 3'(pop);
      read_start_q <= read_start;

      // The stream starts behind the last word of a kept dump
      if (acc_valid[0] && dump_word[0] == 8'hFF && keep_now) begin
        stream_busy     <= 1'b1;
        read_pointer    <= '0;
        read_all_sent <= 1'b0;
      end else if (sent_last) begin
        stream_busy <= 1'b0;
      end

      if (read_start) begin
        read_memory     <= read_pointer[9:8];
        read_address    <= read_pointer[7:0];
        read_last       <= (read_pointer == 10'h3FF);
        read_pointer    <= read_pointer + 10'd1;
        read_all_sent <= (read_pointer == 10'h3FF);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Word i of a dump goes to address 128 i[3] + 8 i[7:4] + i[2:0]. A dump
  // and the stream never meet, because a dump is dropped while the stream
  // is busy.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_memory
    assign memory_enable[p]  = write_enable[p] || (read_start_q && read_memory == 2'(p));
    assign memory_address[p] = write_enable[p] ? {dump_word[p][3], dump_word[p][7:4], dump_word[p][2:0]}
                                               : read_address;

    logic [31:0] read_data;

    prx_sram_1p_256x32 u_memory (
      .clk     (clk),
      .en      (memory_enable[p]),
      .wr_en   (write_enable[p]),
      .addr    (memory_address[p]),
      .wr_data (acc_data[p]),
      .rd_data (read_data)
    );

    // Pin register, no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_q[p] <= '0;
      end else begin
        memory_q[p] <= read_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_1  <= 1'b0;
      pipe_memory_1 <= '0;
      pipe_last_1   <= 1'b0;
      pipe_valid_2  <= 1'b0;
      pipe_memory_2 <= '0;
      pipe_last_2   <= 1'b0;
    end else begin
      pipe_valid_1  <= read_start_q;
      pipe_memory_1 <= read_memory;
      pipe_last_1   <= read_last;
      pipe_valid_2  <= pipe_valid_1;
      pipe_memory_2 <= pipe_memory_1;
      pipe_last_2   <= pipe_last_1;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO and output register
  // ---------------------------------------------------------------------------

  assign pop       = (fifo_count != 3'd0) && (!res_valid || res_ready);
  assign sent_last = res_valid && res_ready && res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo       <= '0;
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (pipe_valid_2) begin
        fifo[fifo_write] <= {pipe_last_2, memory_q[pipe_memory_2]};
        fifo_write       <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(pipe_valid_2) - 3'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
      res_last  <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
      res_data  <= fifo[fifo_read][31:0];
      res_last  <= fifo[fifo_read][32];
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule
