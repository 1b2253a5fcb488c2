VERSION 5.8 ;
DESIGN drc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;

COMPONENTS 3 ;
    - u_block block_case + FIXED ( 10000 10000 ) N ;
    - u_block_above block_case + FIXED ( 10000 20000 ) FS ;
    - u_cell cell_case + PLACED ( 40000 10000 ) N ;
END COMPONENTS

PINS 0 ;
END PINS

NETS 0 ;
END NETS

END DESIGN
