# ===========================================================================
# seq_domain_abutted.def : SRAM stack of release 1.0
# ===========================================================================
# Written by hand from the release 1.0 floorplan. Bank 1 stands on bank 0
# with no gap, which the kit's SRAMs do not allow. Cells, pins and nets
# are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN seq_domain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 956160 1538460 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 1989 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 1989 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 1530900 N DO 1989 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_vector_queue.u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 960 64260 ) N ;
    - u_vector_queue.u_bank1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 960 183040 ) FS ;
    - u_rollback.u_history.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 960 362880 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
