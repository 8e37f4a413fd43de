module prx_part (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clock_0;
  wire clock_delay0_x;
  wire clock_delay1_x;
  wire first_q;
  wire one;
  wire second_d;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_4 clock_root (.A(clk), .X(clock_0));
  sg13g2_dlygate4sd3_1 clock_delay0 (.A(clock_0), .X(clock_delay0_x));
  sg13g2_dlygate4sd3_1 clock_delay1 (.A(clock_delay0_x), .X(clock_delay1_x));
  sg13g2_dfrbpq_1 first (.D(d_in), .CLK(clock_0), .RESET_B(one), .Q(first_q));
  sg13g2_buf_4 data_buffer (.A(first_q), .X(second_d));
  sg13g2_dfrbpq_1 second (.D(second_d), .CLK(clock_delay1_x), .RESET_B(one), .Q(q_out));
endmodule
