VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN listed_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) N ;
    - FILLER_0_5 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3294 1080 ) N ;
    - u_store.u_macro fakeram_256x128 + FIXED ( 5400 2160 ) FN ;
    - count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1404 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 1404 1350 ) FS ;
    - _102_ NOR2x1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - _103_ NAND2x1_ASAP7_75t_L + PLACED ( 1944 1350 ) FS ;
    - _104_ AO21x1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - _105_ INVxp33_ASAP7_75t_R + PLACED ( 2484 1620 ) N ;
    - hold1 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2592 1350 ) FS ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING
      + PLACED ( 2916 1080 ) N ;
    - output3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3456 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - data_out ( output3 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
