VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;

COMPONENTS 38 ;
    - u_logic sg13g2_and2_1 + PLACED ( 60000 30240 ) N ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 70080 30240 ) N ;
    - spare_c00_inv_0 sg13g2_inv_2 + FIXED ( 10080 7560 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 12000 7560 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 13920 7560 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_2 + FIXED ( 16800 7560 ) N ;
    - spare_c00_nor2_0 sg13g2_nor2_2 + FIXED ( 19680 7560 ) N ;
    - spare_c00_nor2_1 sg13g2_nor2_2 + FIXED ( 22560 7560 ) N ;
    - spare_c00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 25440 7560 ) N ;
    - spare_c00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 27840 7560 ) N ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + FIXED ( 30240 7560 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 35040 7560 ) N ;
    - spare_c00_buf_0 sg13g2_buf_4 + FIXED ( 38880 7560 ) N ;
    - spare_c00_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 42720 7560 ) N ;
    - spare_c00_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 60960 7560 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 79200 7560 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + FIXED ( 81120 7560 ) N ;
    - spare_c00_tielo_2 sg13g2_tielo + FIXED ( 83040 7560 ) N ;
    - spare_c00_tielo_3 sg13g2_tielo + FIXED ( 84960 7560 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 86880 7560 ) N ;
    - spare_c01_inv_0 sg13g2_inv_2 + FIXED ( 100320 7560 ) N ;
    - spare_c01_inv_1 sg13g2_inv_2 + FIXED ( 102240 7560 ) N ;
    - spare_c01_nand2_0 sg13g2_nand2_2 + FIXED ( 104160 7560 ) N ;
    - spare_c01_nand2_1 sg13g2_nand2_2 + FIXED ( 107040 7560 ) N ;
    - spare_c01_nor2_0 sg13g2_nor2_2 + FIXED ( 109920 7560 ) N ;
    - spare_c01_nor2_1 sg13g2_nor2_2 + FIXED ( 112800 7560 ) N ;
    - spare_c01_a21oi_0 sg13g2_a21oi_1 + FIXED ( 115680 7560 ) N ;
    - spare_c01_o21ai_0 sg13g2_o21ai_1 + FIXED ( 118080 7560 ) N ;
    - spare_c01_mux2_0 sg13g2_mux2_1 + FIXED ( 120480 7560 ) N ;
    - spare_c01_xor2_0 sg13g2_xor2_1 + FIXED ( 125280 7560 ) N ;
    - spare_c01_buf_0 sg13g2_buf_4 + FIXED ( 129120 7560 ) N ;
    - spare_c01_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 132960 7560 ) N ;
    - spare_c01_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 151200 7560 ) N ;
    - spare_c01_tielo_0 sg13g2_tielo + FIXED ( 169440 7560 ) N ;
    - spare_c01_tielo_1 sg13g2_tielo + FIXED ( 171360 7560 ) N ;
    - spare_c01_tielo_2 sg13g2_tielo + FIXED ( 173280 7560 ) N ;
    - spare_c01_tielo_3 sg13g2_tielo + FIXED ( 175200 7560 ) N ;
    - spare_c01_tiehi_0 sg13g2_tiehi + FIXED ( 177120 7560 ) N ;
END COMPONENTS

PINS 1 ;
    - req + NET req + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 15 ;
    - spare_c00_tie_high0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_sdfrbp_0 RESET_B ) ( spare_c00_sdfrbp_1 RESET_B ) + USE SIGNAL ;
    - spare_c00_tie_low0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) + USE SIGNAL ;
    - spare_c00_tie_low1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_a21oi_0 A1 ) ( spare_c00_a21oi_0 A2 ) ( spare_c00_a21oi_0 B1 ) ( spare_c00_o21ai_0 A1 ) ( spare_c00_o21ai_0 A2 ) ( spare_c00_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_c00_tie_low2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_buf_0 A ) + USE SIGNAL ;
    - spare_c00_tie_low3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_sdfrbp_0 CLK ) ( spare_c00_sdfrbp_0 D ) ( spare_c00_sdfrbp_0 SCD ) ( spare_c00_sdfrbp_0 SCE ) ( spare_c00_sdfrbp_1 CLK ) ( spare_c00_sdfrbp_1 D ) ( spare_c00_sdfrbp_1 SCD ) ( spare_c00_sdfrbp_1 SCE ) + USE SIGNAL ;
    - spare_c01_tie_high0 ( spare_c01_tiehi_0 L_HI ) ( spare_c01_sdfrbp_0 RESET_B ) ( spare_c01_sdfrbp_1 RESET_B ) + USE SIGNAL ;
    - spare_c01_tie_low0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) + USE SIGNAL ;
    - spare_c01_tie_low1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_a21oi_0 A1 ) ( spare_c01_a21oi_0 A2 ) ( spare_c01_a21oi_0 B1 ) ( spare_c01_o21ai_0 A1 ) ( spare_c01_o21ai_0 A2 ) ( spare_c01_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_c01_tie_low2 ( spare_c01_tielo_2 L_LO ) ( spare_c01_xor2_0 A ) ( spare_c01_xor2_0 B ) ( spare_c01_buf_0 A ) + USE SIGNAL ;
    - spare_c01_tie_low3 ( spare_c01_tielo_3 L_LO ) ( spare_c01_sdfrbp_0 CLK ) ( spare_c01_sdfrbp_0 D ) ( spare_c01_sdfrbp_0 SCD ) ( spare_c01_sdfrbp_0 SCE ) ( spare_c01_sdfrbp_1 CLK ) ( spare_c01_sdfrbp_1 D ) ( spare_c01_sdfrbp_1 SCD ) ( spare_c01_sdfrbp_1 SCE ) + USE SIGNAL ;
    - req ( PIN req ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_1 A ) + USE SIGNAL ;
    - ack ( u_logic X ) ( spare_c01_nor2_0 B ) ( spare_c01_nor2_1 B ) ( spare_c01_mux2_0 A0 )
      ( spare_c01_mux2_0 A1 ) + USE SIGNAL ;
    - eco_mask_low_n ( spare_c01_nor2_0 Y ) ( u_logic A ) + USE SIGNAL ;
    - eco_mask_high_n ( spare_c01_nor2_1 Y ) ( spare_c01_mux2_0 S ) ( u_logic B ) + USE SIGNAL ;
    - eco_load ( spare_c01_mux2_0 X ) ( u_flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 121000 9000 ) ( 121000 32000 )
      NEW Metal3 ( 121000 32000 ) ( 71000 * ) ;
END NETS

END DESIGN
