VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 141000 141000 ) ;

ROW core_rows asap7sc7p5t 12240 12150 N DO 2157 BY 431 STEP 54 270 ;

COMPONENTS 11 ;
- u_sample_store/u_bank0 fakeram_256x128 + FIXED ( 13000 44500 ) FN ;
- u_sample_store/u_bank1 fakeram_256x128 + FIXED ( 34720 44500 ) FN ;
- u_apriori_store/u_bank fakeram_256x128 + FIXED ( 56440 44500 ) FN ;
- u_metric_store/u_bank0 fakeram7_64x256 + FIXED ( 95250 81700 ) N ;
- u_metric_store/u_bank1 fakeram7_64x256 + FIXED ( 95250 34900 ) N ;
- chain0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
- chain1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
- chain2 SDFHx1_ASAP7_75t_R + PLACED ( 24000 20000 ) N ;
- chain3 SDFHx1_ASAP7_75t_R + PLACED ( 26000 20000 ) N ;
- u_clock_gate BUFx2_ASAP7_75t_R + PLACED ( 28000 20000 ) N ;
