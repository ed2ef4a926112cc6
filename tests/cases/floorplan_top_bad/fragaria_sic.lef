VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fragaria_sic
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 182.042 BY 345 ;
  OBS
    LAYER M6 ;
      RECT 145 100 150 120 ;
    LAYER M7 ;
      RECT 10 100 12 120 ;
      RECT 145 100 150 120 ;
  END
END fragaria_sic

END LIBRARY
