// -----------------------------------------------------------------------------
// prx_capture.sv  AFE word capture at the sample edge
// -----------------------------------------------------------------------------

module prx_capture
  import prx_part_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                load,
  input  logic [WORDS*WORD_WIDTH-1:0]         afe_data,
  output logic [WORDS-1:0][WORD_WIDTH-1:0]    words
);

  logic capture_clk;

  prx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      words <= '0;
    else
      words <= afe_data;
  end

endmodule
