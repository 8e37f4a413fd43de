// -----------------------------------------------------------------------------
// part.v  Tiny partition with its reset synchronizer
// -----------------------------------------------------------------------------

module prx_part (clk, d_first, rst_first_n, rst_n);
  input clk;
  input d_first;
  input rst_first_n;
  input rst_n;

  wire \u_reset_sync.stage1 ;
  wire \u_reset_sync.stage2 ;
  sg13g2_dfrbpq_1 \u_reset_sync.stage1$_DFF_PN0_  (.CLK(clk), .D(d_first), .RESET_B(rst_first_n), .Q(\u_reset_sync.stage1 ));
  sg13g2_dfrbpq_1 \u_reset_sync.stage2$_DFF_PN0_  (.CLK(clk), .D(\u_reset_sync.stage1 ), .RESET_B(rst_n), .Q(\u_reset_sync.stage2 ));

endmodule
