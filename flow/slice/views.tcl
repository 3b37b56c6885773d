# ---------------------------------------------------------------------------
# views.tcl    Abstract views of the slice, one corner a session
# ---------------------------------------------------------------------------

# One corner is loaded in each session: with several, every view would get
# the slow corner's clock to output.  The constraints are read without
# driving cells, which the top would else count into every arc a second time.
# Their derates stay on: a view's setup and hold arcs are timing checks, which
# no derate at the top reaches, and without them flat timing found the top's
# paths into the slices 25 ps worse than the views (run R13).  The model
# takes them into its checks only.  Its clock to output arcs are written
# without them, and the top derates those as it does its own cells.

set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/$stage.odb

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

set ::views_without_drivers 1
set ::clock_tree_built      1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[file exists $::env(RESULTS)/$stage.spef]} {
  read_spef $::env(RESULTS)/$stage.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ===========================================================================
# Views
# ===========================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS)/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef

  # Mean clock arrival at the slice's registers, in ps from the clock pin,
  # which the top's tree balances its own registers to.  The Liberty view's
  # clock tree path is the latest clock path in the slice: the top balanced
  # to it came out 66 to 94 ps late against the slices' registers in flat
  # timing (run R14, make clock-report).
  set mean [expr {[mean_clock_arrival clk] * 1000.0 / [sta::time_sta_ui 1e-9]}]
  if {!($mean > 0)} {
    puts "Error: views.tcl: no clock arrival at the registers of $level"
    exit 1
  }
  set out [open $::env(VIEWS)/${level}_insertion.txt w]
  puts $out [format "%.1f" $mean]
  close $out
  puts [format "Mean clock arrival at the registers: %.1f ps" $mean]
}

report_checks -path_delay min_max -format end -group_path_count 5
