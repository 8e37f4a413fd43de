// -----------------------------------------------------------------------------
// prx_diff.sv  Differential channels of neighbouring electrodes
// -----------------------------------------------------------------------------

module prx_diff
  import prx_part_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                load,
  input  logic [WORDS-1:0][WORD_WIDTH-1:0]    words,
  output logic [CHANNELS-1:0][DIFF_WIDTH-1:0] diffs
);

  logic diff_clk;

  prx_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (diff_clk)
  );

  // Held for the whole period, and read by the lanes up to edge 247
  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      diffs <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++)
        diffs[k] <= DIFF_WIDTH'(signed'(words[k + 1])) - DIFF_WIDTH'(signed'(words[k]));
    end
  end

endmodule
