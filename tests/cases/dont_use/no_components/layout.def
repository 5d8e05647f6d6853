VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_components ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - data_out ( output3 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
