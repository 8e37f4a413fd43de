// -----------------------------------------------------------------------------
// prx_result_bank.sv  Result memory of one partition with local control
// -----------------------------------------------------------------------------

module prx_result_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Partition dump
  input  logic        acc_valid,
  input  logic [31:0] acc_data,
  input  logic        keep,
  output logic        dump_last,

  // Stream reads
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        dump_valid;
  logic        dump_data_clk;
  logic [31:0] dump_data;
  logic        keep_q;
  logic        dump_word_clk;
  logic [7:0]  dump_word;
  logic        write_enable;
  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;

  // ---------------------------------------------------------------------------
  // Input registers beside the memory
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid     <= 1'b0;
      keep_q         <= 1'b0;
      read_enable_q  <= 1'b0;
      read_address_q <= '0;
    end else begin
      dump_valid     <= acc_valid;
      keep_q         <= keep;
      read_enable_q  <= read_enable;
      read_address_q <= read_address;
    end
  end

  // acc_valid comes from a partition's output register across the strip.
  // Both gates are also open in reset, so that a two-state simulation that
  // starts with the reset already low clears their registers on a clock
  // edge.
  prx_clock_gate u_dump_data_gate (
    .clk         (clk),
    .enable      (acc_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (dump_data_clk)
  );

  always_ff @(posedge dump_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
    end else begin
      dump_data <= acc_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Dump word count
  // ---------------------------------------------------------------------------

  // A dump is exactly 256 words, so the count is back at 0 for the next one
  prx_clock_gate u_dump_word_gate (
    .clk         (clk),
    .enable      (dump_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (dump_word_clk)
  );

  always_ff @(posedge dump_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_word <= '0;
    end else begin
      dump_word <= dump_word + 8'd1;
    end
  end

  assign dump_last = dump_valid && (dump_word == 8'hFF);

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  // Word i of a dump goes to address 128 i[3] + 8 i[7:4] + i[2:0]. A kept
  // dump and the stream never meet, because the stream starts only after
  // the last word is written and is idle when a dump is kept.
  assign write_enable   = dump_valid && keep_q;
  assign memory_enable  = write_enable || read_enable_q;
  assign memory_address = write_enable ? {dump_word[3], dump_word[7:4], dump_word[2:0]} : read_address_q;

  prx_sram_1p_256x32 u_memory (
    .clk     (clk),
    .en      (memory_enable),
    .wr_en   (write_enable),
    .addr    (memory_address),
    .wr_data (dump_data),
    .rd_data (memory_data)
  );

  // Pin register, no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_data;
    end
  end

endmodule
