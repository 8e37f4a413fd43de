// -----------------------------------------------------------------------------
// proof_cells.v  Formal clock and clock-gate cell for the prover
// -----------------------------------------------------------------------------

// Core clock, one phase per prover step, and a mark on the first step
module proof_clock (
  output reg clk,
  output reg first
);

  initial clk   = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

endmodule

// Latch-based gate of the kit, as its cell model describes it: the enable
// or the test enable passes while CLK is low and is held while it is high.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
