# -----------------------------------------------------------------------------
# good.def  Written by generate.py, AFE bits on D pins only
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
COMPONENTS 8 ;
- buffer_0 sg13g2_buf_1 + PLACED ( 10000 20000 ) N ;
- inverter_1 sg13g2_inv_1 + PLACED ( 22000 20000 ) N ;
- gate_1 sg13g2_nand2_1 + PLACED ( 34000 20000 ) N ;
- delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 46000 20000 ) N ;
- capture_0 sg13g2_sdfrbpq_1 + PLACED ( 10000 35120 ) N ;
- capture_1 sg13g2_sdfrbpq_1 + PLACED ( 22000 35120 ) N ;
- capture_2 sg13g2_sdfrbpq_1 + PLACED ( 34000 35120 ) N ;
- capture_3 sg13g2_sdfrbpq_1 + PLACED ( 46000 35120 ) N ;
END COMPONENTS
PINS 8 ;
- afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 20000 400 ) N ;
- afe_data[1] + NET afe_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 24800 400 ) N ;
- afe_data[2] + NET afe_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 29600 400 ) N ;
- afe_data[3] + NET afe_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 34400 400 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 20000 79600 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 24800 79600 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 29600 79600 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 34400 79600 ) N ;
END PINS
NETS 15 ;
- afe_data[0] ( PIN afe_data[0] ) ( buffer_0 A ) ;
- afe_buffered_0 ( buffer_0 X ) ( capture_0 D ) ;
- afe_data[1] ( PIN afe_data[1] ) ( inverter_1 A ) ;
- afe_inverted_1 ( inverter_1 Y ) ( gate_1 A ) ;
- afe_data[2] ( PIN afe_data[2] ) ( gate_1 B ) ( capture_2 D ) ;
- afe_gated_1 ( gate_1 Y ) ( capture_1 D ) ;
- afe_data[3] ( PIN afe_data[3] ) ( delay_3 A ) ;
- afe_delayed_3 ( delay_3 X ) ( capture_3 D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( capture_0 SCD ) ;
- chain_0 ( capture_0 Q ) ( capture_1 SCD ) ;
- chain_1 ( capture_1 Q ) ( capture_2 SCD ) ;
- chain_2 ( capture_2 Q ) ( capture_3 SCD ) ;
- scan_out[0] ( capture_3 Q ) ( PIN scan_out[0] ) ;
- scan_en ( PIN scan_en ) ( capture_0 SCE ) ( capture_1 SCE ) ( capture_2 SCE ) ( capture_3 SCE ) ;
- clk ( PIN clk ) ( capture_0 CLK ) ( capture_1 CLK ) ( capture_2 CLK ) ( capture_3 CLK ) ;
END NETS
END DESIGN
