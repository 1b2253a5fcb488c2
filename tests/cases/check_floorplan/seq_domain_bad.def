# ===========================================================================
# seq_domain_bad.def : partition floorplan that breaks its targets
# ===========================================================================
# Written by hand. The rollback SRAM stands turned (R90), away from the
# left edge and partly outside the core, an fmt_ pin lies on the bottom
# edge, only one of the four scan chains is stitched, and no spare
# cluster is placed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seq_domain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 955200 1200000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 1989 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 1989 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 1192440 N DO 1989 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_bank0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 64260 ) N ;
    - u_bank1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 203040 ) FS ;
    - u_rollback RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 500000 ) W ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 900000 100000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 900000 110000 ) N ;
    - in_buffer sg13g2_buf_2 + PLACED ( 860000 3780 ) N ;
    - out_buffer sg13g2_buf_2 + PLACED ( 880000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_seq + NET clk_seq + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + FIXED ( 869280 360 ) N ;
    - fmt_valid + NET fmt_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 400000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 820000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 850000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 890000 360 ) N ;
END PINS
NETS 6 ;
    - clk_seq ( PIN clk_seq ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer A ) + USE SIGNAL ;
    - head ( in_buffer X ) ( flop_a SCD ) + USE SIGNAL ;
    - a_q ( flop_a Q ) ( flop_b SCD ) + USE SIGNAL ;
    - b_q ( flop_b Q ) ( out_buffer A ) ( PIN fmt_valid ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
