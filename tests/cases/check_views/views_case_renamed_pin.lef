# ===========================================================================
# views_case_renamed_pin.lef : abstract whose output pin was renamed
# ===========================================================================
# Written by hand: views_case.lef with pin y named y_out, which no
# netlist port or Liberty pin matches.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.16 BY 15.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2.0 0 2.2 0.5 ;
    END
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  6.0 0 6.2 0.5 ;
    END
  END a
  PIN y_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.0 0 10.2 0.5 ;
    END
  END y_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1.0 1.0 3.0 14.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  17.0 1.0 19.0 14.0 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 20.16 15.12 ;
    LAYER Metal2 ;
      RECT  0 1.0 20.16 15.12 ;
  END
END views_case

END LIBRARY
