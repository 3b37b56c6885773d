# ---------------------------------------------------------------------------
# post_global_route.tcl    Timing repair on the global routes
# ---------------------------------------------------------------------------

# The estimates of placement miss the detours that the global routes take
# near the slices' pin edges and round the index column: the worst path lost
# 180 ps from the clock tree stage to global route.  Setup and hold are
# repaired once more on the routes' own parasitics, mostly by sizing, and
# only the nets that changed are routed again.

# Clock leaves that the global routes lead round crowded rows are split
# first (flow/top/clock_leaves.tcl), so that the repair sees their new
# timing.  The limit at the slow corner lies under sign-off's 60 ps at the
# typical one, since the routed wires came out slower than these estimates
# on the worst leaves (run R16).
source flow/top/clock_leaves.tcl
split_slow_clock_leaves $::env(CLOCK_LEAF_SLEW_PS)

global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_slow_clock_leaves "After the split" $::env(CLOCK_LEAF_SLEW_PS)
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
