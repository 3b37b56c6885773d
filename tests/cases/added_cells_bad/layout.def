# ---------------------------------------------------------------------------
# layout.def    Layout with one added cell of no known cause
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_reg_b SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - eco_patch1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 7560 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 1350 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 200 1800 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_reg_a CLK ) ( u_reg_b CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( u_reg_a D ) + USE SIGNAL ;
    - reg_a_q ( u_reg_a QN ) ( hold1 A ) ( eco_patch1 A ) + USE SIGNAL ;
    - reg_a_scan ( hold1 Y ) ( u_reg_b SI ) + USE SIGNAL ;
    - reg_a_data ( eco_patch1 Y ) ( u_reg_b D ) + USE SIGNAL ;
END NETS
END DESIGN
