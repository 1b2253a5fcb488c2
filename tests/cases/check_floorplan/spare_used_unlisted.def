# ===========================================================================
# spare_used_unlisted.def : spare cell check, a spare wired in by a metal ECO is left out of the list
# ===========================================================================
# Written by make_spare_cases beside this file; edit that script and run it again.
# Checked with: check_floorplan seq_domain --spares --clusters 2 --used spare_used_unlisted.used.tsv
# Fails with: spare spare_c00_nor2_0 is wired to design nets but not in the list of used spares
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seq_domain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 956160 600000 ) ;
COMPONENTS 40 ;
    - spare_c00_inv_0 sg13g2_inv_2 + FIXED ( 100000 102060 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 101920 102060 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 103840 102060 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_2 + FIXED ( 106720 102060 ) N ;
    - spare_c00_nor2_0 sg13g2_nor2_2 + FIXED ( 109600 102060 ) N ;
    - spare_c00_nor2_1 sg13g2_nor2_2 + FIXED ( 112480 102060 ) N ;
    - spare_c00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 115360 102060 ) N ;
    - spare_c00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 117760 102060 ) N ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + FIXED ( 120160 102060 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 124960 102060 ) N ;
    - spare_c00_buf_0 sg13g2_buf_4 + FIXED ( 128800 102060 ) N ;
    - spare_c00_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 132640 102060 ) N ;
    - spare_c00_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 150880 102060 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 169120 102060 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + FIXED ( 171040 102060 ) N ;
    - spare_c00_tielo_2 sg13g2_tielo + FIXED ( 172960 102060 ) N ;
    - spare_c00_tielo_3 sg13g2_tielo + FIXED ( 174880 102060 ) N ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 176800 102060 ) N ;
    - spare_c01_inv_0 sg13g2_inv_2 + FIXED ( 400000 102060 ) N ;
    - spare_c01_inv_1 sg13g2_inv_2 + FIXED ( 401920 102060 ) N ;
    - spare_c01_nand2_0 sg13g2_nand2_2 + FIXED ( 403840 102060 ) N ;
    - spare_c01_nand2_1 sg13g2_nand2_2 + FIXED ( 406720 102060 ) N ;
    - spare_c01_nor2_0 sg13g2_nor2_2 + FIXED ( 409600 102060 ) N ;
    - spare_c01_nor2_1 sg13g2_nor2_2 + FIXED ( 412480 102060 ) N ;
    - spare_c01_a21oi_0 sg13g2_a21oi_1 + FIXED ( 415360 102060 ) N ;
    - spare_c01_o21ai_0 sg13g2_o21ai_1 + FIXED ( 417760 102060 ) N ;
    - spare_c01_mux2_0 sg13g2_mux2_1 + FIXED ( 420160 102060 ) N ;
    - spare_c01_xor2_0 sg13g2_xor2_1 + FIXED ( 424960 102060 ) N ;
    - spare_c01_buf_0 sg13g2_buf_4 + FIXED ( 428800 102060 ) N ;
    - spare_c01_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 432640 102060 ) N ;
    - spare_c01_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 450880 102060 ) N ;
    - spare_c01_tielo_0 sg13g2_tielo + FIXED ( 469120 102060 ) N ;
    - spare_c01_tielo_1 sg13g2_tielo + FIXED ( 471040 102060 ) N ;
    - spare_c01_tielo_2 sg13g2_tielo + FIXED ( 472960 102060 ) N ;
    - spare_c01_tielo_3 sg13g2_tielo + FIXED ( 474880 102060 ) N ;
    - spare_c01_tiehi_0 sg13g2_tiehi + FIXED ( 476800 102060 ) N ;
    - u_chain0.flop sg13g2_sdfrbp_1 + PLACED ( 150000 140000 ) N ;
    - u_chain1.flop sg13g2_sdfrbp_1 + PLACED ( 210000 140000 ) N ;
    - u_chain2.flop sg13g2_sdfrbp_1 + PLACED ( 270000 140000 ) N ;
    - u_chain3.flop sg13g2_sdfrbp_1 + PLACED ( 330000 140000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk_seq + NET clk_seq + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 100000 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 120000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 140000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 160000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 180000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 200000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 220000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 240000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 260000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 280000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 300000 360 ) N ;
END PINS
NETS 27 ;
    - clk_seq ( PIN clk_seq ) ( u_chain0.flop CLK ) ( u_chain1.flop CLK ) ( u_chain2.flop CLK ) ( u_chain3.flop CLK ) ;
    - rst_n ( PIN rst_n ) ( u_chain0.flop RESET_B ) ( u_chain1.flop RESET_B ) ( u_chain2.flop RESET_B ) ( u_chain3.flop RESET_B ) ;
    - scan_en ( PIN scan_en ) ( u_chain0.flop SCE ) ( u_chain1.flop SCE ) ( u_chain2.flop SCE ) ( u_chain3.flop SCE ) ( spare_c00_nor2_0 B ) ( spare_c01_xor2_0 B ) ;
    - spare_c00_tie_low0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ;
    - spare_c00_tie_low1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_a21oi_0 A1 ) ( spare_c00_a21oi_0 A2 ) ( spare_c00_a21oi_0 B1 ) ( spare_c00_o21ai_0 A1 ) ( spare_c00_o21ai_0 A2 ) ( spare_c00_o21ai_0 B1 ) ;
    - spare_c00_tie_low2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) ( spare_c00_buf_0 A ) ;
    - spare_c00_tie_low3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_sdfrbp_0 CLK ) ( spare_c00_sdfrbp_0 D ) ( spare_c00_sdfrbp_0 SCD ) ( spare_c00_sdfrbp_0 SCE ) ( spare_c00_sdfrbp_1 CLK ) ( spare_c00_sdfrbp_1 D ) ( spare_c00_sdfrbp_1 SCD ) ( spare_c00_sdfrbp_1 SCE ) ;
    - spare_c00_tie_high0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_sdfrbp_0 RESET_B ) ( spare_c00_sdfrbp_1 RESET_B ) ;
    - spare_c01_tie_low0 ( spare_c01_tielo_0 L_LO ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ;
    - spare_c01_tie_low1 ( spare_c01_tielo_1 L_LO ) ( spare_c01_nor2_1 A ) ( spare_c01_nor2_1 B ) ( spare_c01_a21oi_0 A1 ) ( spare_c01_a21oi_0 A2 ) ( spare_c01_a21oi_0 B1 ) ( spare_c01_o21ai_0 A1 ) ( spare_c01_o21ai_0 A2 ) ( spare_c01_o21ai_0 B1 ) ;
    - spare_c01_tie_low2 ( spare_c01_tielo_2 L_LO ) ;
    - spare_c01_tie_low3 ( spare_c01_tielo_3 L_LO ) ( spare_c01_sdfrbp_0 CLK ) ( spare_c01_sdfrbp_0 D ) ( spare_c01_sdfrbp_0 SCD ) ( spare_c01_sdfrbp_0 SCE ) ( spare_c01_sdfrbp_1 CLK ) ( spare_c01_sdfrbp_1 D ) ( spare_c01_sdfrbp_1 SCD ) ( spare_c01_sdfrbp_1 SCE ) ;
    - spare_c01_tie_high0 ( spare_c01_tiehi_0 L_HI ) ( spare_c01_sdfrbp_0 RESET_B ) ( spare_c01_sdfrbp_1 RESET_B ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0.flop Q ) ( spare_c00_nor2_0 A ) ;
    - u_chain0.d ( u_chain0.flop D ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.flop SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1.flop Q ) ( spare_c01_mux2_0 A0 ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.flop SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2.flop Q ) ( spare_c01_mux2_0 A1 ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.flop SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3.flop Q ) ( spare_c01_xor2_0 A ) ;
    - eco1_hold_n ( spare_c00_nor2_0 Y ) ( spare_c00_inv_0 A ) ;
    - eco1_hold ( spare_c00_inv_0 Y ) ( u_chain1.flop D ) ;
    - eco1_flip ( spare_c01_xor2_0 X ) ( spare_c01_buf_0 A ) ( spare_c01_mux2_0 S ) ;
    - eco1_flip_late ( spare_c01_buf_0 X ) ( u_chain3.flop D ) ;
    - eco1_pick ( spare_c01_mux2_0 X ) ( u_chain2.flop D ) ;
END NETS
END DESIGN
