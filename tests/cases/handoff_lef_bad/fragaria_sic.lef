VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fragaria_sic
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90 BY 162 ;
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.9 0 45.1 0.2 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2 0 4 162 ;
        RECT 12 0 14 162 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 6 0 8 162 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 90 162 ;
    LAYER M2 ;
      RECT 0 0 90 162 ;
    LAYER M3 ;
      RECT 0 0 90 162 ;
    LAYER M4 ;
      RECT 0 0.4 90 162 ;
    LAYER M5 ;
      RECT 0 0 90 162 ;
    LAYER M6 ;
      RECT 0 0 90 162 ;
    LAYER M7 ;
      RECT 21 0 39 162 ;
      RECT 44 60 46 80 ;
      RECT 51 0 69 162 ;
      RECT 81 0 90 162 ;
  END
END fragaria_sic

END LIBRARY
