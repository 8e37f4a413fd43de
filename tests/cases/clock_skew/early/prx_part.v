module prx_part (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clock_0;
  wire first_q;
  wire one;
  wire second_d;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_4 clock_root (.A(clk), .X(clock_0));
  sg13g2_dfrbpq_1 first (.D(d_in), .CLK(clock_0), .RESET_B(one), .Q(first_q));
  sg13g2_buf_4 data_buffer (.A(first_q), .X(second_d));
  sg13g2_dfrbpq_1 second (.D(second_d), .CLK(clock_0), .RESET_B(one), .Q(q_out));
endmodule
