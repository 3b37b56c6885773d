VERSION 5.8 ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
