# ---------------------------------------------------------------------------
# slice_abstract.tcl    Early slice abstract for the top's layout
# ---------------------------------------------------------------------------

set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_OUT)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The model must not count a driving cell into every arc, so the slice's
# constraints are read without their set_driving_cell lines.
set stream [open $::env(ABSTRACT_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set copy [file join $out constraints_$corner.sdc]
set stream [open $copy w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $stream

# From the clock tree stage on (4_cts and later), clocks are propagated and
# the model carries the slice's insertion delay.
set ::clock_tree_built [expr {[scan [file tail $::env(ABSTRACT_DB)] %d] >= 4}]
read_sdc $copy
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name pdwc_slice_$corner -cell_name pdwc_slice [file join $out pdwc_slice_$corner.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $out pdwc_slice.lef]
}
