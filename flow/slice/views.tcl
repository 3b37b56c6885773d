# ---------------------------------------------------------------------------
# views.tcl    Abstract views of the slice, one corner a session
# ---------------------------------------------------------------------------

# One corner is loaded in each session: with several, every view would get
# the slow corner's clock to output.  The constraints are read without
# driving cells, which the top would else count into every arc a second time,
# and without derates, which the top puts on the arcs of the view itself.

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
set_timing_derate -early 1.0
set_timing_derate -late  1.0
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
}

report_checks -path_delay min_max -format end -group_path_count 5
