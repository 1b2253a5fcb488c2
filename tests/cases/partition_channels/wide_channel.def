# ===========================================================================
# wide_channel.def : two blocks 40 um apart with a cell between them
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700000 200000 ) ;
COMPONENTS 3 ;
    - u_left RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_right RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 824480 0 ) N ;
    - u_stray sg13g2_buf_1 + PLACED ( 800160 49140 ) N ;
END COMPONENTS
END DESIGN
