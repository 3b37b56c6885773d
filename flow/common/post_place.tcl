# ---------------------------------------------------------------------------
# post_place.tcl    Setup repair on the placement
# ---------------------------------------------------------------------------

# The stock flow repairs timing only behind the clock tree.  A setup repair
# with ideal clocks here shows what the placement can reach, and leaves the
# tree step less to do.  The stage's own script does not bar the cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_tns

# Supply check
source flow/common/check_supply.tcl
