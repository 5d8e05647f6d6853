VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141000 141000 ) ;

ROW rows_south asap7sc7p5t 12240 12150 N DO 2157 BY 66 STEP 54 270 ;
ROW row_north asap7sc7p5t 12240 128250 N DO 2157 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_sample_store/u_bank0 fakeram_256x128 + FIXED ( 13000 41900 ) FN ;
- u_sample_store/u_bank1 fakeram_256x128 + FIXED ( 34720 41900 ) FN ;
- u_apriori_store/u_bank fakeram_256x128 + FIXED ( 56440 41900 ) FN ;
- u_metric_store/u_bank0 fakeram7_64x256 + FIXED ( 95250 79100 ) N ;
- u_metric_store/u_bank1 fakeram7_64x256 + FIXED ( 95250 32300 ) N ;
- chain0 SDFHx1_ASAP7_75t_R + PLACED ( 20016 19980 ) N ;
- chain1 SDFHx1_ASAP7_75t_R + PLACED ( 22014 19980 ) N ;
- chain2 SDFHx1_ASAP7_75t_R + PLACED ( 24012 19980 ) N ;
- chain3 SDFHx1_ASAP7_75t_R + PLACED ( 26010 19980 ) N ;
- u_scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 28008 19980 ) N ;
- u_gate/icg ICGx1_ASAP7_75t_R + PLACED ( 30006 19980 ) N ;
END COMPONENTS

PINS 25 ;
- bnd_fwd_in[0] + NET bnd_fwd_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
- bnd_bwd_out[0] + NET bnd_bwd_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 0 ) N ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 42000 0 ) N ;
- apr_valid + NET apr_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 44000 0 ) N ;
- ctl_run + NET ctl_run + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 46000 0 ) N ;
- cfg_shift[0] + NET cfg_shift[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 48000 0 ) N ;
- sts_done + NET sts_done + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 52000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 54000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 56000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 58000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 70500 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 82000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 84000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 86000 0 ) N ;
- ext_valid + NET ext_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 95000 0 ) N ;
- ext_data[0] + NET ext_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 97000 0 ) N ;
- bnd_fwd_out[0] + NET bnd_fwd_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 130000 0 ) N ;
- bnd_bwd_in[0] + NET bnd_bwd_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 132000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M5 ( -500 -500 ) ( 500 500 ) + FIXED ( 70500 140000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M5 ( -500 -500 ) ( 500 500 ) + FIXED ( 72500 140000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12240 12150 ) ( 128718 * ) NEW M5 960 + SHAPE STRIPE ( 70500 12150 ) ( * 128520 ) + USE POWER ;
- VSS ( * VSS ) + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12240 12420 ) ( 128718 * ) NEW M5 960 + SHAPE STRIPE ( 72500 12150 ) ( * 128520 ) + USE GROUND ;
END SPECIALNETS

NETS 11 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0 SI ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1 SI ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0 QN ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1 QN ) + USE SIGNAL ;
- scan_out[2] ( PIN scan_out[2] ) ( chain2 QN ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) ( chain3 QN ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_scan_en_buffer A ) + USE SIGNAL ;
- scan_en_buffered ( u_scan_en_buffer Y ) ( chain0 SE ) ( chain1 SE ) ( chain2 SE ) ( chain3 SE ) ( u_gate/icg SE ) + USE SIGNAL ;
- clk ( PIN clk ) ( chain0 CLK ) ( chain1 CLK ) ( chain2 CLK ) ( chain3 CLK ) ( u_gate/icg CLK ) + USE CLOCK ;
END NETS

END DESIGN
