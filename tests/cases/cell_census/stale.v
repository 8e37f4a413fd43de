// -----------------------------------------------------------------------------
// stale.v  Written by generate.py, good.v less its output buffer
// -----------------------------------------------------------------------------
module prx_part (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 sg13g2_nand2_1 _001_ ();
 sg13g2_inv_1 _002_ ();
 sg13g2_sdfrbpq_1 \u_core.state_q[0]$_DFF_PP0_  ();
 sg13g2_sdfrbpq_1 \u_core.state_q[1]$_DFF_PP0_  ();
 sg13g2_sdfrbpq_1 \u_core.state_q[2]$_DFF_PP0_  ();
 sg13g2_buf_1 input1 ();
 sg13g2_buf_2 fanout3 ();
 sg13g2_inv_1 rebuffer4 ();
 sg13g2_dlygate4sd3_1 hold5 ();
 sg13g2_buf_1 hold6 ();
 sg13g2_buf_1 hold7 ();
 sg13g2_buf_4 clkbuf_leaf_0_clk ();
 sg13g2_tielo \u_core.state_q[0]$_DFF_PP0__8  ();
 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_fill_1 FILLER_0_1 ();
endmodule
