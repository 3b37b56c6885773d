# ---------------------------------------------------------------------------
# pdwc_slice.lef    Small slice abstract for the floorplan case
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pdwc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pdwc_slice 0 0 ;
  SIZE 285.012 BY 82.080 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 284.712 40.980 285.012 41.004 ;
    END
  END clk
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 284.712 20.106 285.012 20.124 ;
    END
  END cmd_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 284.712 60.126 285.012 60.144 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 2.000 1.504 283.012 1.792 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 2.000 3.664 283.012 3.952 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.500 0.500 284.512 81.580 ;
    LAYER M2 ;
      RECT 0.500 0.500 284.512 81.580 ;
  END
END pdwc_slice

END LIBRARY
