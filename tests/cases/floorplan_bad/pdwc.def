# ---------------------------------------------------------------------------
# pdwc.def    Top floorplan that breaks each target once
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdwc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 194400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14034 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 192240 FS DO 14034 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_slice0 pdwc_slice + FIXED ( 1080 111240 ) N ;
    - u_slice1 pdwc_slice + FIXED ( 1080 1080 ) FS ;
    - u_slice2 pdwc_slice + FIXED ( 473904 111240 ) N ;
    - u_slice3 pdwc_slice + FIXED ( 473904 1080 ) S ;
    - u_log/u_index0/u_macro fakeram7_2048x39 + FIXED ( 359668 13908 ) N ;
    - u_log/u_index1/u_macro fakeram7_2048x39 + FIXED ( 379998 13908 ) FN ;
    - u_log/u_stage_p_lo/u_macro fakeram7_64x256 + FIXED ( 300000 97236 ) N ;
    - u_log/u_stage_q_lo/u_macro fakeram7_64x256 + FIXED ( 321092 50436 ) N ;
    - u_log/u_stage_p_hi/u_macro fakeram7_64x256 + FIXED ( 405654 97236 ) FN ;
    - u_log/u_stage_q_hi/u_macro fakeram7_64x256 + FIXED ( 405654 50436 ) E ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + FIXED ( 380004 0 ) N ;
    - host_valid + NET host_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + FIXED ( 100020 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 400 )
        + FIXED ( 0 97200 ) E ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -200 -9 ) ( 200 9 )
        + FIXED ( 200 97209 ) E ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ;
    - host_valid ( PIN host_valid ) ( u_slice0 cmd_valid ) ;
    - apb_psel ( PIN apb_psel ) ;
    - scan_in[32] ( PIN scan_in[32] ) ;
END NETS
END DESIGN
