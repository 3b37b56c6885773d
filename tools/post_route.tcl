# ---------------------------------------------------------------------------
# post_route.tcl    Timing and limit ECO on the routed design
# ---------------------------------------------------------------------------

# Setup, hold, slew and capacitance are repaired on extracted parasitics.
# Each round resizes or adds cells, routes the changed nets again and
# extracts them, and a round that loses slack is taken back.
# A level's hook may name further options of the limit repair.
set design_args [expr {[info exists ::post_route_design_args] ? $::post_route_design_args : {}}]
repair_routed_timing -setup_margin 2 -hold_margin 2 -design_args $design_args \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Markers that the router left after the ECO's routing
set remaining [finish_route]
utl::metric_int "route__drc_errors" $remaining
puts "Router violations after the ECO: $remaining"

# Slack on the extracted parasitics of the result, for the stage's log
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_2_route.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
