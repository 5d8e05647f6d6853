VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -4000 ) ( 60 4000 )
        + FIXED ( 10000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 )
      + PLACED ( 42 6000 ) N ;
    - dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15000 5000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 9958 ) FS ;
    - scan_out + NET scan_chain0_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13000 9958 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
