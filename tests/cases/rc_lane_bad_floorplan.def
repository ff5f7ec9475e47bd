# ==========================================================================
# rc_lane_bad_floorplan.def
# Placed partition that breaks the floorplan targets
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20736 20520 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1296 1890 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1080 ) N ;
    - u_capture.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_buffer.read_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - u_lms.step\[0\]\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6480 1620 ) N ;
    - u_status.aligned$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1890 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10368 5000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 10260 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 10260 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 9780 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 9300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 8820 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 8340 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20724 7860 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1296 5000 ) ( 19440 5000 ) ;
END SPECIALNETS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( u_buffer.read_word\[0\]$_DFF_P_ CLK ) ( u_status.aligned$_DFF_P_ CLK ) ( u_lms.step\[0\]\[0\]$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) ( u_capture.data\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_capture.data\[0\]$_DFF_P_ SE ) ( u_buffer.read_word\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_capture.data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_buffer.read_word\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_capture.data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - chain_link ( u_buffer.read_word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_status.aligned$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
