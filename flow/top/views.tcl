# ---------------------------------------------------------------------------
# views.tcl    Hand-off views of the top, one corner a session
# ---------------------------------------------------------------------------

# One corner is loaded in each session: with several, every view would get
# the slow corner's clock to output.  Each slice is read from its own view
# of the same corner.  The constraints are read without their driving cells,
# which the level above would else count into every arc a second time.

set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

# The flow's macro list names the slice's slow view; this session reads the
# view of its own corner in its place.
foreach lib $::env(LIBS) {
  if {[file tail $lib] ne "pdwc_slice_SS.lib"} {
    read_liberty $lib
  }
}
set slice_lib $::env(SLICE_VIEWS)/pdwc_slice_$corner.lib
if {![file exists $slice_lib]} {
  puts "Error: views.tcl: no slice view $slice_lib"
  exit 1
}
read_liberty $slice_lib
read_db $::env(RESULTS)/$stage.odb

# ===========================================================================
# Constraints and parasitics
# ===========================================================================

# The SDC without its set_driving_cell lines
set in  [open $::env(LEVEL_SDC)]
set sdc [open $::env(VIEWS)/${level}_$corner.sdc w]
set dropped 0
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $in
close $sdc
if {$dropped == 0} {
  puts "Error: views.tcl: no set_driving_cell line found in $::env(LEVEL_SDC)"
  exit 1
}

set ::clock_tree_built 1
source $::env(VIEWS)/${level}_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {![file exists $::env(RESULTS)/$stage.spef]} {
  puts "Error: views.tcl: no parasitics $::env(RESULTS)/$stage.spef"
  exit 1
}
read_spef $::env(RESULTS)/$stage.spef

# ===========================================================================
# Views
# ===========================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS)/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}

report_checks -path_delay min_max -format end -group_path_count 5
