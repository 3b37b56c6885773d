# ---------------------------------------------------------------------------
# place.mk    Slice placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.70
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

export POST_DETAIL_PLACE_TCL         = flow/common/post_place.tcl

# Scan chains of the slice, stitched after a first global placement
export SCAN_CHAINS                   = clk 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
