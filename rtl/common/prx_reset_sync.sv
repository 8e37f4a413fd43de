// -----------------------------------------------------------------------------
// prx_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module prx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released after two edges of clk
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the port reset drives the domain directly, so that the
  // scan shift never sees a reset that a scan flop could release. The bypass
  // is an OR rather than a multiplexer, so that a change of test_mode while
  // the domain is out of reset cannot pulse the clear. A low rst_in_n also
  // holds stage2 low, so in test mode the output is rst_in_n.
  assign rst_out_n = stage2 || (test_mode && rst_in_n);

endmodule
