VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - a\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - c_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 500 0 ) N ;
    - hold2 HB2xp67_ASAP7_75t_R + PLACED ( 600 0 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 700 0 ) N ;
    - u_mem fakeram_256x128 + FIXED ( 3000 3000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 2000 ) N ;
    - holdx INVx1_ASAP7_75t_R + PLACED ( 800 0 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET n5 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - n1 ( a\[0\]$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( hold2 A )
      + ROUTED M2 ( 0 0 ) ( 100 0 ) ;
    - n3 ( hold2 Y ) ( b\[0\]$_DFF_P_ SI ) ( holdx A ) + USE SIGNAL ;
    - n4 ( b\[0\]$_DFF_P_ QN ) ( hold3 A ) + USE SIGNAL ;
    - n5 ( hold3 Y ) ( u_mem wd_in[0] ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
