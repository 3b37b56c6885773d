# ---------------------------------------------------------------------------
# pdwc_slice.lef    Stand-in slice abstract for the hand-off case
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pdwc_slice
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 9.9 5 10 5.024 ;
    END
  END clk
END pdwc_slice
END LIBRARY
