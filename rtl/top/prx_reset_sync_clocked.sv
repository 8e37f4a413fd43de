// -----------------------------------------------------------------------------
// prx_reset_sync_clocked.sv  Reset synchronizer asserted on the clock
// -----------------------------------------------------------------------------

module prx_reset_sync_clocked (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asserted and released two edges of clk after the input. There is no
  // test bypass, because the domain's clock runs in test mode too.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
