// -----------------------------------------------------------------------------
// prx_results.sv  Result memories, stream and overrun
// -----------------------------------------------------------------------------

module prx_results
  import prx_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // Keep decision point of a dumping period
  input  logic                            dump_check,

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

  // A read holds its place from the request to the pop, six cycles at the
  // least, so eight places keep the stream at one word per cycle.
  localparam int FIFO_DEPTH  = 8;
  localparam int FIFO_BITS   = $clog2(FIFO_DEPTH);
  localparam int READ_STAGES = 4;

  logic                                   keep;
  logic [PARTITIONS-1:0]                  bank_last;
  logic                                   dump_end;
  logic                                   overrun_clk;

  logic [9:0]                             read_pointer;
  logic                                   read_all_sent;
  logic [FIFO_BITS:0]                     reads_held;
  logic                                   read_start;
  logic [PARTITIONS-1:0]                  read_enable;
  logic [7:0]                             read_address;
  logic [READ_STAGES-1:0]                 pipe_valid;
  logic [READ_STAGES-1:0][1:0]            pipe_memory;
  logic [READ_STAGES-1:0]                 pipe_last;
  logic [PARTITIONS-1:0][31:0]            bank_data;

  logic [FIFO_DEPTH-1:0][32:0]            fifo;
  logic [FIFO_BITS-1:0]                   fifo_write;
  logic [FIFO_BITS-1:0]                   fifo_read;
  logic [FIFO_BITS:0]                     fifo_count;
  logic                                   pop;
  logic                                   sent_last;
  logic                                   res_data_clk;

  // ---------------------------------------------------------------------------
  // Keep decision and overrun
  // ---------------------------------------------------------------------------

  // The decision is taken before the first dump word and held as a level
  // for the whole dump. Each bank registers it beside its memory. Partition
  // 0 marks the end of the dump for all four.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active   <= 1'b0;
      keep          <= 1'b0;
      dump_end      <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= 1'b0;
      dump_end      <= bank_last[0];
      if (dump_check) begin
        dump_active <= 1'b1;
        keep        <= !stream_busy;
        if (stream_busy) begin
          overrun_event <= 1'b1;
        end
      end else if (dump_end) begin
        dump_active <= 1'b0;
      end
    end
  end

  // The count stops at 65,535. Its gate, like each gate of this unit, is
  // also open in reset, so that a two-state simulation that starts with the
  // reset already low clears its registers on a clock edge.
  prx_clock_gate u_overrun_count_gate (
    .clk         (clk),
    .enable      ((dump_check && stream_busy && overrun_count != 16'hFFFF) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_bank
    prx_result_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .acc_valid    (acc_valid[p]),
      .acc_data     (acc_data[p]),
      .keep         (keep),
      .dump_last    (bank_last[p]),
      .read_enable  (read_enable[p]),
      .read_address (read_address),
      .read_data    (bank_data[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Stream reads
  // ---------------------------------------------------------------------------

  // Reads in flight and words in the FIFO are counted together, so that a
  // read in flight always has room when res_ready falls.
  assign read_start = stream_busy && !read_all_sent && (reads_held != (FIFO_BITS + 1)'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy   <= 1'b0;
      read_pointer  <= '0;
      read_all_sent <= 1'b0;
      reads_held    <= '0;
      read_enable   <= '0;
      read_address  <= '0;
    end else begin
      reads_held <= reads_held + (FIFO_BITS + 1)'(read_start) - (FIFO_BITS + 1)'(pop);

      // The stream starts behind the last word of a kept dump
      if (dump_end && keep) begin
        stream_busy   <= 1'b1;
        read_pointer  <= '0;
        read_all_sent <= 1'b0;
      end else if (sent_last) begin
        stream_busy <= 1'b0;
      end

      for (int p = 0; p < PARTITIONS; p++) begin
        read_enable[p] <= read_start && (read_pointer[9:8] == 2'(p));
      end
      if (read_start) begin
        read_address  <= read_pointer[7:0];
        read_pointer  <= read_pointer + 10'd1;
        read_all_sent <= (read_pointer == 10'h3FF);
      end
    end
  end

  // Request, bank register, memory, pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid  <= '0;
      pipe_memory <= '0;
      pipe_last   <= '0;
    end else begin
      pipe_valid[0]  <= read_start;
      pipe_memory[0] <= read_pointer[9:8];
      pipe_last[0]   <= (read_pointer == 10'h3FF);
      for (int s = 1; s < READ_STAGES; s++) begin
        pipe_valid[s]  <= pipe_valid[s-1];
        pipe_memory[s] <= pipe_memory[s-1];
        pipe_last[s]   <= pipe_last[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO and output register
  // ---------------------------------------------------------------------------

  assign pop       = (fifo_count != '0) && (!res_valid || res_ready);
  assign sent_last = res_valid && res_ready && res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (pipe_valid[READ_STAGES-1]) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_BITS + 1)'(pipe_valid[READ_STAGES-1]) - (FIFO_BITS + 1)'(pop);
    end
  end

  // One gate for each place
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic        entry_clk;
    logic [32:0] entry;

    prx_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      ((pipe_valid[READ_STAGES-1] && fifo_write == FIFO_BITS'(k)) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {pipe_last[READ_STAGES-1], bank_data[pipe_memory[READ_STAGES-1]]};
      end
    end

    assign fifo[k] = entry;
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // res_ready reaches this enable straight from the port. The gate clocks
  // ahead of the registers it drives, so its setup is the tighter check on
  // that input.
  prx_clock_gate u_res_data_gate (
    .clk         (clk),
    .enable      (pop || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (res_data_clk)
  );

  always_ff @(posedge res_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_last <= 1'b0;
    end else begin
      res_data <= fifo[fifo_read][31:0];
      res_last <= fifo[fifo_read][32];
    end
  end

endmodule
