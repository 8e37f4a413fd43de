VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1041600 1084860 ) ;
ROW row_0 CoreSite 2400 3780 N DO 2160 BY 1 STEP 480 0 ;
ROW row_284 CoreSite 2400 1077300 N DO 2160 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
- g_lane\[0\].u_lane.u_weight_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 12400 170100 ) FS ;
- g_lane\[1\].u_lane.u_weight_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 12400 521640 ) N ;
- u_demod.u_acc_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 12400 929880 ) N ;
- scan_flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 200000 ) N ;
- scan_flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 200000 ) N ;
- scan_flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 237800 ) N ;
- scan_flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 237800 ) N ;
- scan_flop_2_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 275600 ) N ;
- scan_flop_2_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 275600 ) N ;
- scan_flop_3_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 313400 ) N ;
- scan_flop_3_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 313400 ) N ;
- scan_flop_4_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 351200 ) N ;
- scan_flop_4_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 351200 ) N ;
- scan_flop_5_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 389000 ) N ;
- scan_flop_5_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 389000 ) N ;
- scan_flop_6_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 426800 ) N ;
- scan_flop_6_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 426800 ) N ;
- scan_flop_7_0 sg13g2_sdfrbpq_1 + PLACED ( 745230 464600 ) N ;
- scan_flop_7_1 sg13g2_sdfrbpq_1 + PLACED ( 775230 464600 ) N ;
END COMPONENTS
PINS 22 ;
- afe_data[0] + NET afe_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 400000 400 ) N ;
- afe_data[1] + NET afe_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 402400 400 ) N ;
- afe_data[2] + NET afe_data[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 404800 400 ) N ;
- afe_data[3] + NET afe_data[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 407200 400 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 879335 1084460 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 882215 1084460 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 885095 1084460 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 887975 1084460 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 890855 1084460 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 893735 1084460 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 896615 1084460 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 899495 1084460 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 902375 1084460 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 905255 1084460 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 908135 1084460 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 911015 1084460 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 913895 1084460 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 916775 1084460 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 919655 1084460 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 922535 1084460 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 925415 1084460 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 928295 1084460 ) N ;
END PINS
NETS 30 ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0_0 SCD ) ;
- chain_0_0 ( scan_flop_0_0 Q ) ( scan_flop_0_1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_flop_0_1 Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1_0 SCD ) ;
- chain_1_0 ( scan_flop_1_0 Q ) ( scan_flop_1_1 SCD ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_flop_1_1 Q ) ;
- scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2_0 SCD ) ;
- chain_2_0 ( scan_flop_2_0 Q ) ( scan_flop_2_1 SCD ) ;
- scan_out[2] ( PIN scan_out[2] ) ( scan_flop_2_1 Q ) ;
- scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3_0 SCD ) ;
- chain_3_0 ( scan_flop_3_0 Q ) ( scan_flop_3_1 SCD ) ;
- scan_out[3] ( PIN scan_out[3] ) ( scan_flop_3_1 Q ) ;
- scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4_0 SCD ) ;
- chain_4_0 ( scan_flop_4_0 Q ) ( scan_flop_4_1 SCD ) ;
- scan_out[4] ( PIN scan_out[4] ) ( scan_flop_4_1 Q ) ;
- scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5_0 SCD ) ;
- chain_5_0 ( scan_flop_5_0 Q ) ( scan_flop_5_1 SCD ) ;
- scan_out[5] ( PIN scan_out[5] ) ( scan_flop_5_1 Q ) ;
- scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6_0 SCD ) ;
- chain_6_0 ( scan_flop_6_0 Q ) ( scan_flop_6_1 SCD ) ;
- scan_out[6] ( PIN scan_out[6] ) ( scan_flop_6_1 Q ) ;
- scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7_0 SCD ) ;
- chain_7_0 ( scan_flop_7_0 Q ) ( scan_flop_7_1 SCD ) ;
- scan_out[7] ( PIN scan_out[7] ) ( scan_flop_7_1 Q ) ;
- scan_en ( PIN scan_en ) ( scan_flop_0_0 SCE ) ( scan_flop_0_1 SCE ) ( scan_flop_1_0 SCE ) ( scan_flop_1_1 SCE ) ( scan_flop_2_0 SCE ) ( scan_flop_2_1 SCE ) ( scan_flop_3_0 SCE ) ( scan_flop_3_1 SCE ) ( scan_flop_4_0 SCE ) ( scan_flop_4_1 SCE ) ( scan_flop_5_0 SCE ) ( scan_flop_5_1 SCE ) ( scan_flop_6_0 SCE ) ( scan_flop_6_1 SCE ) ( scan_flop_7_0 SCE ) ( scan_flop_7_1 SCE ) ;
- clk ( PIN clk ) ( scan_flop_0_0 CLK ) ( scan_flop_0_1 CLK ) ( scan_flop_1_0 CLK ) ( scan_flop_1_1 CLK ) ( scan_flop_2_0 CLK ) ( scan_flop_2_1 CLK ) ( scan_flop_3_0 CLK ) ( scan_flop_3_1 CLK ) ( scan_flop_4_0 CLK ) ( scan_flop_4_1 CLK ) ( scan_flop_5_0 CLK ) ( scan_flop_5_1 CLK ) ( scan_flop_6_0 CLK ) ( scan_flop_6_1 CLK ) ( scan_flop_7_0 CLK ) ( scan_flop_7_1 CLK ) ;
- afe_data[0] ( PIN afe_data[0] ) ;
- afe_data[1] ( PIN afe_data[1] ) ;
- afe_data[2] ( PIN afe_data[2] ) ;
- afe_data[3] ( PIN afe_data[3] ) ;
END NETS
END DESIGN
