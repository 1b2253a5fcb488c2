# ===========================================================================
# sparse_core.def : one SRAM in a core far larger than 52% needs
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 400000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 393120 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 800000 200000 ) N ;
END COMPONENTS
END DESIGN
