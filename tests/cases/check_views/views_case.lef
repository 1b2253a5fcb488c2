# ===========================================================================
# views_case.lef : abstract of the one-register block
# ===========================================================================
# Written by hand, to agree with views_case.v and views_case.lib.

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
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.0 0 10.2 0.5 ;
    END
  END y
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
