VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 20250 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 58 ;
    - u_store.u_macro fakeram_256x128 + FIXED ( 14040 6480 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 12960 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 12960 1350 ) FS ;
    - FILLER_0_10 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - FILLER_0_11 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 5454 1080 ) N ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1350 ) FS ;
    - FILLER_1_21 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 7668 1350 ) FS ;
    - count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - count\[1\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - count\[2\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 4212 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
    - _102_ AO32x1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - _103_ NAND2x1_ASAP7_75t_R + PLACED ( 2052 1350 ) FS ;
    - _104_ NOR2x1_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
    - _105_ AO21x1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - _106_ XOR2x2_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - _107_ AND2x2_ASAP7_75t_R + PLACED ( 3564 1350 ) FS ;
    - _108_ OR2x2_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - _109_ INVx2_ASAP7_75t_R + PLACED ( 4212 1350 ) FS ;
    - _110_ NAND2x1_ASAP7_75t_L + PLACED ( 4428 1350 ) FS ;
    - _111_ MAJx2_ASAP7_75t_R + PLACED ( 4752 1350 ) FS ;
    - _112_ AND3x1_ASAP7_75t_R + PLACED ( 5184 1350 ) FS ;
    - _113_ OA21x2_ASAP7_75t_R + PLACED ( 5562 1350 ) FS ;
    - _114_ INVx3_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - _115_ BUFx3_ASAP7_75t_R + PLACED ( 6210 1350 ) FS ;
    - _116_ AND2x2_ASAP7_75t_L + PLACED ( 6588 1350 ) FS ;
    - _117_ NOR2x1_ASAP7_75t_L + PLACED ( 6912 1350 ) FS ;
    - _118_ NAND2x1_ASAP7_75t_R + PLACED ( 1404 1620 ) N ;
    - _119_ NOR2x1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - _120_ AO21x1_ASAP7_75t_R + PLACED ( 2484 1620 ) N ;
    - _121_ XOR2x2_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
    - _122_ AND2x2_ASAP7_75t_R + PLACED ( 3564 1620 ) N ;
    - _123_ OR2x2_ASAP7_75t_R + PLACED ( 4104 1620 ) N ;
    - _124_ INVx2_ASAP7_75t_R + PLACED ( 4644 1620 ) N ;
    - _125_ OA21x2_ASAP7_75t_R + PLACED ( 5184 1620 ) N ;
    - _126_ BUFx3_ASAP7_75t_R + PLACED ( 5724 1620 ) N ;
    - _127_ AND3x1_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - _128_ MAJx2_ASAP7_75t_R + PLACED ( 6804 1620 ) N ;
    - _129_ NAND2x1_ASAP7_75t_R + PLACED ( 1404 1890 ) FS ;
    - _130_ NOR2x1_ASAP7_75t_R + PLACED ( 1944 1890 ) FS ;
    - _131_ AO21x1_ASAP7_75t_R + PLACED ( 2484 1890 ) FS ;
    - _132_ XOR2x2_ASAP7_75t_R + PLACED ( 3024 1890 ) FS ;
    - _133_ AND2x2_ASAP7_75t_R + PLACED ( 3564 1890 ) FS ;
    - _134_ OR2x2_ASAP7_75t_R + PLACED ( 4104 1890 ) FS ;
    - _135_ INVx2_ASAP7_75t_R + PLACED ( 4644 1890 ) FS ;
    - _136_ OA21x2_ASAP7_75t_R + PLACED ( 5184 1890 ) FS ;
    - _137_ BUFx3_ASAP7_75t_R + PLACED ( 5724 1890 ) FS ;
    - _138_ AND3x1_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - _139_ MAJx2_ASAP7_75t_R + PLACED ( 6804 1890 ) FS ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8640 1080 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 9720 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10800 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11232 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11664 1350 ) FS ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12096 1350 ) FS ;
    - output3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12528 1350 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -9000 ) ( 60 9000 )
        + LAYER M5 ( -5460 -9000 ) ( -5340 9000 )
        + FIXED ( 25000 10125 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -9000 ) ( 60 9000 )
        + LAYER M5 ( -5460 -9000 ) ( -5340 9000 )
        + FIXED ( 27700 10125 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8652 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 42 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11676 42 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12108 42 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12540 20208 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
