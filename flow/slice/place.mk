# ---------------------------------------------------------------------------
# place.mk    Slice placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.70
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Band between the macro rows kept half free over lanes 3 to 0, which the
# buses of the other lanes cross
export SLICE_OPEN_BAND               = u_line_p3 u_line_q0
export PRE_GLOBAL_PLACE_TCL          = flow/slice/place_band.tcl
export POST_GLOBAL_PLACE_TCL         = flow/slice/place_band_end.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/post_place.tcl

# Scan chains of the slice, stitched after a first global placement
export SCAN_CHAINS                   = clk 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
