# ==========================================================================
# base.def
# Placement of the MU register stage and its spares
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mu_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50004 4050 ) ;
COMPONENTS 42 ;
    - mu_q_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - mu_q_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - mu_q_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - mu_q_reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - mu_q_inv_0 INVx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - mu_q_inv_1 INVx2_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - mu_q_inv_2 INVx2_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - mu_q_inv_3 INVx2_ASAP7_75t_L + PLACED ( 2700 1890 ) FS ;
    - mu_delay_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - mu_delay_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - mu_delay_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - mu_delay_reg_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) FS ;
    - mu_inv_0 INVx2_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - mu_inv_1 INVx2_ASAP7_75t_L + PLACED ( 5940 1350 ) FS ;
    - mu_inv_2 INVx2_ASAP7_75t_L + PLACED ( 5940 1620 ) N ;
    - mu_inv_3 INVx2_ASAP7_75t_L + PLACED ( 5940 1890 ) FS ;
    - spare_0_0 INVx2_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - spare_0_1 INVx2_ASAP7_75t_L + PLACED ( 11124 2160 ) N ;
    - spare_0_2 BUFx2_ASAP7_75t_L + PLACED ( 12204 2160 ) N ;
    - spare_0_3 NAND2x1_ASAP7_75t_L + PLACED ( 13284 2160 ) N ;
    - spare_0_4 NOR2x1_ASAP7_75t_L + PLACED ( 14364 2160 ) N ;
    - spare_0_5 AND2x2_ASAP7_75t_L + PLACED ( 15444 2160 ) N ;
    - spare_0_6 OR2x2_ASAP7_75t_L + PLACED ( 16524 2160 ) N ;
    - spare_0_7 AOI21x1_ASAP7_75t_L + PLACED ( 10044 2430 ) FS ;
    - spare_0_8 OAI21x1_ASAP7_75t_L + PLACED ( 11124 2430 ) FS ;
    - spare_0_9 AO22x1_ASAP7_75t_L + PLACED ( 12204 2430 ) FS ;
    - spare_0_10 XOR2x1_ASAP7_75t_L + PLACED ( 13284 2430 ) FS ;
    - spare_0_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 14364 2430 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 15444 2430 ) FS ;
    - spare_1_0 INVx2_ASAP7_75t_L + PLACED ( 40014 2160 ) N ;
    - spare_1_1 INVx2_ASAP7_75t_L + PLACED ( 41094 2160 ) N ;
    - spare_1_2 BUFx2_ASAP7_75t_L + PLACED ( 42174 2160 ) N ;
    - spare_1_3 NAND2x1_ASAP7_75t_L + PLACED ( 43254 2160 ) N ;
    - spare_1_4 NOR2x1_ASAP7_75t_L + PLACED ( 44334 2160 ) N ;
    - spare_1_5 AND2x2_ASAP7_75t_L + PLACED ( 45414 2160 ) N ;
    - spare_1_6 OR2x2_ASAP7_75t_L + PLACED ( 46494 2160 ) N ;
    - spare_1_7 AOI21x1_ASAP7_75t_L + PLACED ( 40014 2430 ) FS ;
    - spare_1_8 OAI21x1_ASAP7_75t_L + PLACED ( 41094 2430 ) FS ;
    - spare_1_9 AO22x1_ASAP7_75t_L + PLACED ( 42174 2430 ) FS ;
    - spare_1_10 XOR2x1_ASAP7_75t_L + PLACED ( 43254 2430 ) FS ;
    - spare_1_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 44334 2430 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 45414 2430 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 2025 ) E ;
    - lms_mu[0] + NET lms_mu[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1215 ) E ;
    - lms_mu[1] + NET lms_mu[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1485 ) E ;
    - lms_mu[2] + NET lms_mu[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1755 ) E ;
    - lms_mu[3] + NET lms_mu[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2295 ) E ;
    - mu[0] + NET mu[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 8100 0 ) N ;
    - mu[1] + NET mu[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 8640 0 ) N ;
    - mu[2] + NET mu[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 9180 0 ) N ;
    - mu[3] + NET mu[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 9720 0 ) N ;
END PINS
END DESIGN
