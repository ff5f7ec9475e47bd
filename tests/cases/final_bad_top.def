# ==========================================================================
# final_bad_top.def
# Final top with a wide channel and an unmirrored partition
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alunite_rc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 70200 ) ;
ROW ROW_0 asap7sc7p5t 432 270 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 540 FS DO 1096 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 69390 N DO 1096 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 69660 FS DO 1096 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_lane0 rc_lane + FIXED ( 0 55000 ) N ;
    - u_lane1 rc_lane + FIXED ( 0 39500 ) N ;
    - u_lane2 rc_lane + FIXED ( 0 24000 ) N ;
    - u_lane3 rc_lane + FIXED ( 0 8500 ) N ;
    - u_lane4 rc_lane + FIXED ( 39960 55000 ) FN ;
    - u_lane5 rc_lane + FIXED ( 39960 39500 ) FN ;
    - u_lane6 rc_lane + FIXED ( 39960 14000 ) N ;
    - u_lane7 rc_lane + FIXED ( 39960 500 ) FN ;
    - _00001_ INVx2_ASAP7_75t_L + PLACED ( 21168 30000 ) N ;
    - _00002_ NAND2x1_ASAP7_75t_L + PLACED ( 22032 30000 ) N ;
    - u_config_sync.tap_clear$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 23112 30270 ) FS ;
    - hold0001 BUFx4_ASAP7_75t_SL + PLACED ( 25272 30540 ) N ;
    - hold0002 BUFx4_ASAP7_75t_SL + PLACED ( 26352 30810 ) FS ;
END COMPONENTS
END DESIGN
