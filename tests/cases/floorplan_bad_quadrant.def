VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgp_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 30240 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_stack_bank fakeram_256x128 + FIXED ( 10000 20000 ) E ;
    - u_record_bank fakeregfile_128x64 + FIXED ( 60010 50000 ) N + HALO 1080 1080 1080 1080 ;
    - u_depth_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5022 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 119958 2172 ) N ;
    - event_valid + NET event_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 119958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 30016 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -50000 ) ( 100 50000 )
        + FIXED ( 50000 60000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 50000 10000 ) ( 50000 110000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
