// -----------------------------------------------------------------------------
// prx_reset_sync_mux.sv  Reset synchronizer of a mux enable domain
// -----------------------------------------------------------------------------

module prx_reset_sync_mux (
  input  logic clk,
  input  logic clk_fall,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // The first stage takes the port on the rising edge and the second on the
  // following falling edge, which leaves half a period to resolve. The output
  // then changes only while the clock is low, so that it can clear the mux
  // enables without cutting a phase short, one rising edge after the port.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
  end

  always_ff @(posedge clk_fall) begin
    stage2 <= stage1;
  end

  // Released by the port in test mode, where the clock is held
  assign rst_out_n = stage2 || (test_mode && rst_in_n);

endmodule
