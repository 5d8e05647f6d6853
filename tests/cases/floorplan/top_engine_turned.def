VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trellis_det ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 604000 302000 ) ;

ROW spine_rows asap7sc7p5t 5400 147150 N DO 11000 BY 28 STEP 54 270 ;

COMPONENTS 21 ;
- u_engine0 det_engine + FIXED ( 5000 156000 ) N ;
- u_engine1 det_engine + FIXED ( 156000 156000 ) N ;
- u_engine2 det_engine + FIXED ( 307000 156000 ) N ;
- u_engine3 det_engine + FIXED ( 458000 156000 ) N ;
- u_engine4 det_engine + FIXED ( 458000 5000 ) S ;
- u_engine5 det_engine + FIXED ( 307000 5000 ) S ;
- u_engine6 det_engine + FIXED ( 156000 5000 ) N ;
- u_engine7 det_engine + FIXED ( 5000 5000 ) S ;
- u_spine/chain0 SDFHx1_ASAP7_75t_R + PLACED ( 16200 147690 ) N ;
- u_spine/chain1 SDFHx1_ASAP7_75t_R + PLACED ( 18360 147690 ) N ;
- u_spine/chain2 SDFHx1_ASAP7_75t_R + PLACED ( 20520 147690 ) N ;
- u_spine/chain3 SDFHx1_ASAP7_75t_R + PLACED ( 22680 147690 ) N ;
- u_spine/chain4 SDFHx1_ASAP7_75t_R + PLACED ( 24840 147690 ) N ;
- u_spine/chain5 SDFHx1_ASAP7_75t_R + PLACED ( 27000 147690 ) N ;
- u_spine/chain6 SDFHx1_ASAP7_75t_R + PLACED ( 29160 147690 ) N ;
- u_spine/chain7 SDFHx1_ASAP7_75t_R + PLACED ( 31320 147690 ) N ;
- u_spine/chain8 SDFHx1_ASAP7_75t_R + PLACED ( 33480 147690 ) N ;
- u_spine/chain8_last SDFHx1_ASAP7_75t_R + PLACED ( 37800 148230 ) N ;
- u_core_reset/u_sync/meta DFFASRHQNx1_ASAP7_75t_R + PLACED ( 43200 148230 ) N ;
- u_core_reset/u_sync/q DFFASRHQNx1_ASAP7_75t_R + PLACED ( 46440 148230 ) N ;
- u_scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 49680 148230 ) N ;
END COMPONENTS

PINS 27 ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 151000 ) E ;
- apr_valid + NET apr_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 604000 150000 ) W ;
- ext_valid + NET ext_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 604000 152000 ) W ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 280000 0 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 282000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 284000 0 ) N ;
- reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 286000 0 ) N ;
- reg_sel + NET reg_sel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 288000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 290000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75500 302000 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 226500 302000 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 377500 302000 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 528500 302000 ) S ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 528500 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 377500 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 226500 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75500 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 308000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 79500 302000 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 230500 302000 ) S ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 381500 302000 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 532500 302000 ) S ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 532500 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 381500 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 230500 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 79500 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 326000 0 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 100000 0 ) ( * 302000 ) NEW M8 1600 + SHAPE STRIPE ( 0 100000 ) ( 604000 * ) + USE POWER ;
END SPECIALNETS

NETS 55 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_spine/chain0 SI ) + USE SIGNAL ;
- chain0_top ( u_spine/chain0 QN ) ( u_engine0 scan_in[0] ) + USE SIGNAL ;
- chain0_link0 ( u_engine0 scan_out[0] ) ( u_engine0 scan_in[1] ) + USE SIGNAL ;
- chain0_link1 ( u_engine0 scan_out[1] ) ( u_engine0 scan_in[2] ) + USE SIGNAL ;
- chain0_link2 ( u_engine0 scan_out[2] ) ( u_engine0 scan_in[3] ) + USE SIGNAL ;
- scan_out[0] ( u_engine0 scan_out[3] ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_spine/chain1 SI ) + USE SIGNAL ;
- chain1_top ( u_spine/chain1 QN ) ( u_engine1 scan_in[0] ) + USE SIGNAL ;
- chain1_link0 ( u_engine1 scan_out[0] ) ( u_engine1 scan_in[1] ) + USE SIGNAL ;
- chain1_link1 ( u_engine1 scan_out[1] ) ( u_engine1 scan_in[2] ) + USE SIGNAL ;
- chain1_link2 ( u_engine1 scan_out[2] ) ( u_engine1 scan_in[3] ) + USE SIGNAL ;
- scan_out[1] ( u_engine1 scan_out[3] ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_spine/chain2 SI ) + USE SIGNAL ;
- chain2_top ( u_spine/chain2 QN ) ( u_engine2 scan_in[0] ) + USE SIGNAL ;
- chain2_link0 ( u_engine2 scan_out[0] ) ( u_engine2 scan_in[1] ) + USE SIGNAL ;
- chain2_link1 ( u_engine2 scan_out[1] ) ( u_engine2 scan_in[2] ) + USE SIGNAL ;
- chain2_link2 ( u_engine2 scan_out[2] ) ( u_engine2 scan_in[3] ) + USE SIGNAL ;
- scan_out[2] ( u_engine2 scan_out[3] ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_spine/chain3 SI ) + USE SIGNAL ;
- chain3_top ( u_spine/chain3 QN ) ( u_engine3 scan_in[0] ) + USE SIGNAL ;
- chain3_link0 ( u_engine3 scan_out[0] ) ( u_engine3 scan_in[1] ) + USE SIGNAL ;
- chain3_link1 ( u_engine3 scan_out[1] ) ( u_engine3 scan_in[2] ) + USE SIGNAL ;
- chain3_link2 ( u_engine3 scan_out[2] ) ( u_engine3 scan_in[3] ) + USE SIGNAL ;
- scan_out[3] ( u_engine3 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_spine/chain4 SI ) + USE SIGNAL ;
- chain4_top ( u_spine/chain4 QN ) ( u_engine4 scan_in[0] ) + USE SIGNAL ;
- chain4_link0 ( u_engine4 scan_out[0] ) ( u_engine4 scan_in[1] ) + USE SIGNAL ;
- chain4_link1 ( u_engine4 scan_out[1] ) ( u_engine4 scan_in[2] ) + USE SIGNAL ;
- chain4_link2 ( u_engine4 scan_out[2] ) ( u_engine4 scan_in[3] ) + USE SIGNAL ;
- scan_out[4] ( u_engine4 scan_out[3] ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_spine/chain5 SI ) + USE SIGNAL ;
- chain5_top ( u_spine/chain5 QN ) ( u_engine5 scan_in[0] ) + USE SIGNAL ;
- chain5_link0 ( u_engine5 scan_out[0] ) ( u_engine5 scan_in[1] ) + USE SIGNAL ;
- chain5_link1 ( u_engine5 scan_out[1] ) ( u_engine5 scan_in[2] ) + USE SIGNAL ;
- chain5_link2 ( u_engine5 scan_out[2] ) ( u_engine5 scan_in[3] ) + USE SIGNAL ;
- scan_out[5] ( u_engine5 scan_out[3] ) ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_spine/chain6 SI ) + USE SIGNAL ;
- chain6_top ( u_spine/chain6 QN ) ( u_engine6 scan_in[0] ) + USE SIGNAL ;
- chain6_link0 ( u_engine6 scan_out[0] ) ( u_engine6 scan_in[1] ) + USE SIGNAL ;
- chain6_link1 ( u_engine6 scan_out[1] ) ( u_engine6 scan_in[2] ) + USE SIGNAL ;
- chain6_link2 ( u_engine6 scan_out[2] ) ( u_engine6 scan_in[3] ) + USE SIGNAL ;
- scan_out[6] ( u_engine6 scan_out[3] ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_spine/chain7 SI ) + USE SIGNAL ;
- chain7_top ( u_spine/chain7 QN ) ( u_engine7 scan_in[0] ) + USE SIGNAL ;
- chain7_link0 ( u_engine7 scan_out[0] ) ( u_engine7 scan_in[1] ) + USE SIGNAL ;
- chain7_link1 ( u_engine7 scan_out[1] ) ( u_engine7 scan_in[2] ) + USE SIGNAL ;
- chain7_link2 ( u_engine7 scan_out[2] ) ( u_engine7 scan_in[3] ) + USE SIGNAL ;
- scan_out[7] ( u_engine7 scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
- scan_in[8] ( PIN scan_in[8] ) ( u_spine/chain8 SI ) + USE SIGNAL ;
- chain8_mid ( u_spine/chain8 QN ) ( u_spine/chain8_last SI ) + USE SIGNAL ;
- scan_out[8] ( u_spine/chain8_last QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_scan_en_buffer A ) ( u_engine0 scan_en ) ( u_engine1 scan_en ) ( u_engine2 scan_en ) ( u_engine3 scan_en ) ( u_engine4 scan_en ) ( u_engine5 scan_en ) ( u_engine6 scan_en ) ( u_engine7 scan_en ) + USE SIGNAL ;
- scan_en_buffered ( u_scan_en_buffer Y ) ( u_spine/chain0 SE ) ( u_spine/chain1 SE ) ( u_spine/chain2 SE ) ( u_spine/chain3 SE ) ( u_spine/chain4 SE ) ( u_spine/chain5 SE ) ( u_spine/chain6 SE ) ( u_spine/chain7 SE ) ( u_spine/chain8 SE ) ( u_spine/chain8_last SE ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_engine0 clk ) ( u_engine1 clk ) ( u_engine2 clk ) ( u_engine3 clk ) ( u_engine4 clk ) ( u_engine5 clk ) ( u_engine6 clk ) ( u_engine7 clk ) ( u_spine/chain0 CLK ) ( u_spine/chain1 CLK ) ( u_spine/chain2 CLK ) ( u_spine/chain3 CLK ) ( u_spine/chain4 CLK ) ( u_spine/chain5 CLK ) ( u_spine/chain6 CLK ) ( u_spine/chain7 CLK ) ( u_core_reset/u_sync/meta CLK ) ( u_core_reset/u_sync/q CLK ) + USE CLOCK ;
- reg_clk ( PIN reg_clk ) ( u_spine/chain8 CLK ) ( u_spine/chain8_last CLK ) + USE CLOCK ;
END NETS

END DESIGN
