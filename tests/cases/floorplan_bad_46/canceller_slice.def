VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN canceller_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174042 52380 ) ;
ROW ROW_0_2 asap7sc7p5t 18738 540 N DO 2529 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 18738 810 FS DO 2529 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 49140 N DO 3223 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 49410 FS DO 3223 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49680 N DO 3223 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49950 FS DO 3223 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 80000 49140 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 49140 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 75000 49140 ) N ;
    - u_ram_a0.u_ram fakeram7_128x64 + FIXED ( 0 576 ) FN ;
    - u_ram_a1.u_ram fakeram7_128x64 + FIXED ( 0 22272 ) N ;
    - u_ram_b0.u_ram fakeram7_128x64 + FIXED ( 157322 576 ) N ;
    - u_ram_b1.u_ram fakeram7_128x64 + FIXED ( 157322 22320 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 47052 52338 ) N ;
    - rx_in_data[0] + NET rx_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 44796 ) N ;
    - rx_out_data[0] + NET rx_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 174000 44796 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48012 52338 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 48972 52338 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f1 CLK ) + USE SIGNAL ;
    - rx_in_data[0] ( PIN rx_in_data[0] ) ( f0 D ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 D ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( b0 A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - rx_out_data[0] ( PIN rx_out_data[0] ) ( b0 Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
