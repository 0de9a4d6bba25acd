VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 540 0 ) N ;
    - u_add0 FAx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_add1 FAx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_add2 FAx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_add3 FAx1_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - u_reg0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
