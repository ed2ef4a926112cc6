VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO canceller_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 174.042 BY 52.38 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.988 52.2 87.012 52.38 ;
    END
  END core_clk
END canceller_slice

MACRO reference_unit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124.2 BY 73.44 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 36.7 0.2 36.724 ;
    END
  END core_clk
END reference_unit

END LIBRARY
