# ---------------------------------------------------------------------------
# post_route_top.tcl    Routed ECO of the top, without noise buffering, with its margins
# ---------------------------------------------------------------------------

# The repair buffers nets into and over the slices against switching
# neighbours, which no limit asks for.  At the top that put 10,646 buffers
# into each round, and 46 rounds did not converge; without it one round met
# setup, hold and every limit (run R13).
set_signoff_parts -noise_cures 0

# scan_mode is held by case analysis, so the limit repair passes its net by
# unless told.  After routing it reached u_slice2 at 0.337 ns of slew
# (sign-off's electrical check on run R13).  The repair keeps 10% of each
# slew limit in hand: on run R17a it left rebuffer107166/A at 340 ps, 6%
# over the 320 ps limit, and sign-off's electrical check failed on it.
set design_args {-case_ports -slew_margin 10}

# A net behind a constant carries no slew in the timer: with scan_mode held,
# the ECO read 223 ps at u_slice2/scan_mode where sign-off, which times the
# pin free, read 399 ps against 320 ps (run R14).  The ECO therefore runs
# with the port free, and the port is held again for the stage's slack and
# the saved constraints.  Freeing it adds only the scan-mode leg of the reset
# synchronizers' bypass, which the constraints bound like the gate's leg.
#
# The repair aims 10 ps over the period, where the slice's (tools/post_route.tcl)
# aims 2 ps over it: sign-off read run R16's top 7.6 ps better than the flow
# and run R17a's 8.2 ps worse (-0.5 ps on a path from the east line output
# to the west write data), on its own extraction.  Its hold margin is 5 ps:
# with 2 ps, sign-off read the hold of the input port rd_data[222] at the
# fast corner +0.38 ps where the flow read +2.22 ps (run R24).

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read.  Read after the clock tree,
# they kept a register that is not at the mean of the routed tree, and
# sign-off, which picks it on the extracted layout, read an input port's
# hold 1.2 ps short where the flow read it 8.9 ps clear (run R23, first
# layout).  The constraints are therefore read again on the routed tree's
# extracted parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_tree.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_2_route_tree.spef
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
puts "Port budgets count from [lindex $core_clock end]"

# The west command registers' clock gates stand late in the tree, and their
# registers are clocked later than the slice registers that they feed by
# close to the 42 ps that each side of a slice port may take.  A larger
# buffer below each command gate, and an LVT ICGx2 in place of the RVT
# ICGx1 at the west gates (22 ps against 35 ps into that buffer at the slow
# corner), move the registers earlier.
source flow/top/clock_leaves.tcl
global_route -start_incremental
upsize_gate_clock_buffers {^u_(west|east)_command_data\.gen_command\\?\[[01]\\?\]\.u_gate\.u_icg$} \
  BUFx12f_ASAP7_75t_L
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_west_command_data\.gen_command\\?\[[01]\\?\]\.u_gate\.u_icg$} [$inst getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
if {$gates != 2} {
  utl::error FLW 982 "$gates west command clock gates found, 2 expected."
}
detailed_placement
global_route -end_incremental

unset_case_analysis [get_ports scan_mode]
repair_routed_timing -setup_margin 10 -hold_margin 5 -design_args $design_args \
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
set_case_analysis 0 [get_ports scan_mode]

# Slack with the port held, which the flow's check reads as the stage's
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Pins over their slew limit with the port free, on the extracted parasitics
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -violators
set_case_analysis 0 [get_ports scan_mode]

# Clock leaves over the split's limit on the extracted parasitics, for the
# stage's log (flow/top/clock_leaves.tcl splits them on the global routes)
source flow/top/clock_leaves.tcl
report_slow_clock_leaves "Routed" $::env(CLOCK_LEAF_SLEW_PS)
