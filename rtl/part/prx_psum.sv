// -----------------------------------------------------------------------------
// prx_psum.sv  Partial sum of the partition's electrodes
// -----------------------------------------------------------------------------

module prx_psum
  import prx_part_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               half_load,
  input  logic                               sum_load,
  input  logic                               add_edge_word,
  input  logic [WORDS-1:0][WORD_WIDTH-1:0]   words,
  output logic signed [PSUM_WIDTH-1:0]       cm_psum
);

  localparam int HALF       = CHANNELS / 2;
  localparam int LOW_WIDTH  = WORD_WIDTH + $clog2(HALF);
  localparam int HIGH_WIDTH = LOW_WIDTH + 1;

  logic                         half_clk;
  logic                         sum_clk;
  logic signed [LOW_WIDTH-1:0]  low_next;
  logic signed [HIGH_WIDTH-1:0] high_next;
  logic signed [LOW_WIDTH-1:0]  low_sum_q;
  logic signed [HIGH_WIDTH-1:0] high_sum_q;

  prx_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_load),
    .test_enable (test_mode),
    .gated_clk   (half_clk)
  );

  prx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1, edge 1
  // ---------------------------------------------------------------------------

  // Words 0 to 15, and words 16 to 31 with word 32 on the last partition
  always_comb begin
    low_next  = '0;
    high_next = '0;
    for (int k = 0; k < HALF; k++) begin
      low_next  = low_next + LOW_WIDTH'(signed'(words[k]));
      high_next = high_next + HIGH_WIDTH'(signed'(words[HALF + k]));
    end
    if (add_edge_word)
      high_next = high_next + HIGH_WIDTH'(signed'(words[CHANNELS]));
  end

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum_q  <= '0;
      high_sum_q <= '0;
    end else begin
      low_sum_q  <= low_next;
      high_sum_q <= high_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2, edge 2
  // ---------------------------------------------------------------------------

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n)
      cm_psum <= '0;
    else
      cm_psum <= PSUM_WIDTH'(low_sum_q) + PSUM_WIDTH'(high_sum_q);
  end

endmodule
