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
