# -----------------------------------------------------------------------------
# unknown_prefix.def  Written by generate.py, a buffer of a prefix that no rule knows
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 17 ;
    - _001_ sg13g2_nand2_1 + PLACED ( 10000 20000 ) N ;
    - _002_ sg13g2_inv_1 + PLACED ( 14800 20000 ) N ;
    - u_core.state_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 19600 20000 ) N ;
    - u_core.state_q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 24400 20000 ) N ;
    - u_core.state_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 29200 20000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 34000 20000 ) N ;
    - output2 sg13g2_buf_1 + PLACED ( 38800 20000 ) N ;
    - fanout3 sg13g2_buf_2 + PLACED ( 43600 20000 ) N ;
    - rebuffer4 sg13g2_inv_1 + PLACED ( 48400 20000 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 53200 20000 ) N ;
    - hold6 sg13g2_buf_1 + PLACED ( 58000 20000 ) N ;
    - hold7 sg13g2_buf_1 + PLACED ( 62800 20000 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_4 + PLACED ( 67600 20000 ) N ;
    - u_core.state_q\[0\]$_DFF_PP0__8 sg13g2_tielo + PLACED ( 72400 20000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 77200 20000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 82000 20000 ) N ;
    - gain9 sg13g2_buf_1 + PLACED ( 10000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 20000 400 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 24800 400 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 29600 400 ) N ;
END PINS
NETS 16 ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL ;
    - data_buffered ( input1 X ) ( hold5 A ) ( _001_ A ) + USE SIGNAL ;
    - data_delayed ( hold5 X ) ( u_core.state_q\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state_0 ( u_core.state_q\[0\]$_DFF_PP0_ Q ) ( hold6 A ) ( _001_ B ) + USE SIGNAL ;
    - chain_0 ( hold6 X ) ( hold7 A ) + USE SIGNAL ;
    - chain_1 ( hold7 X ) ( u_core.state_q\[1\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - gated ( _001_ Y ) ( fanout3 A ) + USE SIGNAL ;
    - gated_1 ( fanout3 X ) ( rebuffer4 A ) + USE SIGNAL ;
    - gated_2 ( rebuffer4 Y ) ( _002_ A ) + USE SIGNAL ;
    - gated_3 ( _002_ Y ) ( u_core.state_q\[1\]$_DFF_PP0_ D ) ( u_core.state_q\[2\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - state_1 ( u_core.state_q\[1\]$_DFF_PP0_ Q ) ( u_core.state_q\[2\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - state_2 ( u_core.state_q\[2\]$_DFF_PP0_ Q ) ( output2 A ) + USE SIGNAL ;
    - data_out ( output2 X ) ( PIN data_out ) + USE SIGNAL ;
    - low ( u_core.state_q\[0\]$_DFF_PP0__8 L_LO ) ( u_core.state_q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE SIGNAL ;
    - clk_leaf ( clkbuf_leaf_0_clk X ) ( u_core.state_q\[0\]$_DFF_PP0_ CLK ) ( u_core.state_q\[1\]$_DFF_PP0_ CLK ) ( u_core.state_q\[2\]$_DFF_PP0_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
