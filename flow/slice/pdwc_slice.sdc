# ---------------------------------------------------------------------------
# pdwc_slice.sdc    Constraints read by the layout flow
# ---------------------------------------------------------------------------

source constraints/pdwc_slice_func.sdc

# Scan enable and scan mode are left free in the flow, so that the scan paths
# are timed next to the functional ones and get their hold repair.  Sign-off
# holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Freed, they take the budget of the other slice inputs, so that the test
# enables of the clock gates behind them are timed endpoints.
set_input_delay {*}$outside -max $in_max [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min $in_min [get_ports {scan_en scan_mode}]

# The port registers of the far lanes must stand at the pin edge, 300 um from
# their lanes, but the placer sees the length of those wires only once they
# are routed.  Until the clock tree is built the flow times the data ports
# 100 ps harder than sign-off, so that the port registers are placed at the
# pins.  Behind the tree the budgets are sign-off's, since repair on the
# harder budgets upsized port paths beyond need and crowded global route.
if {![info exists ::clock_tree_built]} {
  set flow_margin 100
  set_input_delay  {*}$outside -max [expr {$in_max  + $flow_margin}] $command_in
  set_output_delay {*}$outside -max [expr {$out_max + $flow_margin}] $line_out
}
