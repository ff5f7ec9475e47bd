# ==========================================================================
# final_bad_rc_lane.def
# Final partition that breaks utilization and SLVT share
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10692 3240 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 1350 FS DO 150 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 1620 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1296 1890 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1080 ) N ;
    - u_buffer.write_gray\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_buffer.u_pointer_sync.stage1\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - _00001_ INVx2_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
    - _00002_ NAND2x1_ASAP7_75t_L + PLACED ( 7020 1620 ) N ;
    - hold0001 BUFx4_ASAP7_75t_SL + PLACED ( 6480 1890 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1890 ) FS ;
END COMPONENTS
END DESIGN
