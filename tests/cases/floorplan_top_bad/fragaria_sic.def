VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fragaria_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182042 345000 ) ;
COMPONENTS 5 ;
    - u_slice3 canceller_slice + FIXED ( 4000 4050 ) N ;
    - u_slice2 canceller_slice + FIXED ( 4000 64430 ) N ;
    - u_reference reference_unit + FIXED ( 4000 130810 ) N ;
    - u_slice1 canceller_slice + FIXED ( 4000 212250 ) FS ;
    - u_slice0 canceller_slice + FIXED ( 4000 272630 ) FS ;
END COMPONENTS
PINS 3 ;
    - tx_ref_data[0] + NET tx_ref_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 0 167000 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 182042 167000 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -100 ) ( 32 100 )
        + FIXED ( 90000 345000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7
      RECT ( 20000 0 ) ( 40500 345000 ) ;
    - LAYER M7
      RECT ( 80800 0 ) ( 101200 345000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD
      + ROUTED M7 400 + SHAPE STRIPE ( 150000 0 ) ( 150000 345000 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - coef_data[0] ( PIN coef_data[0] )
      + ROUTED M7 ( 90000 345000 ) ( 90000 300000 ) ;
    - rx_out_data[0] ( PIN rx_out_data[0] ) ;
    - tx_ref_data[0] ( PIN tx_ref_data[0] ) ;
END NETS
END DESIGN
