VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN start_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_1 CoreSite 4800 3780 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 7560 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 9600 3780 ) N ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 14400 3780 ) N ;
    - u_logic sg13g2_inv_2 + PLACED ( 19200 7560 ) FS ;
END COMPONENTS
NETS 1 ;
    - tie_low ( spare_c00_tielo_0 L_LO ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
