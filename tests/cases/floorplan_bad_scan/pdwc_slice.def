# ---------------------------------------------------------------------------
# pdwc_slice.def    Slice with unbalanced, mixed and badly ended chains
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdwc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - c0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - c0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - c0_2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - c0_3 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - c1_0 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - c1_1 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - c2_0 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - c2_1 SDFHx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - c3_0 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 20520 1080 ) N ;
    - c4_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - c5_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - c5_1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - c6_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - c6_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
    - c7_0 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
    - c7_1 SDFHx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - clock_invert INVx1_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 39800 5400 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 39800 6000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 1008 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 1512 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 2016 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 2520 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 3024 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 3528 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 4032 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 4536 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 6552 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 7056 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 7560 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 8064 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 8568 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 9072 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 9576 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 39800 10080 ) N ;
END PINS
NETS 28 ;
    - clk ( PIN clk ) ( c0_0 CLK ) ( c0_1 CLK ) ( c0_2 CLK ) ( c0_3 CLK ) ( c1_0 CLK ) ( c2_0 CLK )
      ( clock_invert A ) ( c3_0 CLK ) ( u_sync.first_stage CLK ) ( c5_0 CLK ) ( c5_1 CLK )
      ( c6_0 CLK ) ( c6_1 CLK ) ( c7_0 CLK ) ( c7_1 CLK ) ;
    - clk_inverted ( clock_invert Y ) ( c2_1 CLK ) ;
    - apb_pclk ( PIN apb_pclk ) ( c1_1 CLK ) ( c4_0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0_0 SI ) ;
    - c0_0_q ( c0_0 QN ) ( c0_1 SI ) ;
    - c0_1_q ( c0_1 QN ) ( c0_2 SI ) ;
    - c0_2_q ( c0_2 QN ) ( c0_3 SI ) ;
    - scan_out[0] ( c0_3 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_0 SI ) ;
    - c1_0_q ( c1_0 QN ) ( c1_1 SI ) ;
    - scan_out[1] ( c1_1 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2_0 SI ) ;
    - c2_0_q ( c2_0 QN ) ( c2_1 SI ) ;
    - scan_out[2] ( c2_1 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3_0 SI ) ;
    - c3_0_q ( c3_0 QN ) ( u_sync.first_stage SI ) ;
    - scan_out[3] ( u_sync.first_stage QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4_0 SI ) ;
    - scan_out[4] ( c4_0 QN ) ( c5_1 D ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5_0 SI ) ;
    - c5_0_q ( c5_0 QN ) ( c5_1 SI ) ;
    - scan_out[5] ( c5_1 QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6_0 SI ) ;
    - c6_0_q ( c6_0 QN ) ( c6_1 SI ) ;
    - scan_out[6] ( c6_1 QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7_0 SI ) ;
    - c7_0_q ( c7_0 QN ) ( c7_1 SI ) ;
    - scan_out[7] ( c7_1 QN ) ( PIN scan_out[7] ) ;
END NETS
END DESIGN
