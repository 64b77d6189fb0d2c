VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17800 35600 ) ;
COMPONENTS 4 ;
    - u_macro fakeregfile_128x64 + FIXED ( 1000 1000 ) S ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 25000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 11000 20000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + FIXED ( 14000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + FIXED ( 14500 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + FIXED ( 15000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + FIXED ( 15500 0 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 36 12 )
        + FIXED ( 0 10000 ) E ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 36 12 )
        + FIXED ( 17800 12000 ) W ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r0 SE ) ( r1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
    - chain_0 ( r0 QN ) ( r1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( r1 QN ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( r0 D ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) ( r1 D ) + USE SIGNAL ;
END NETS
END DESIGN
