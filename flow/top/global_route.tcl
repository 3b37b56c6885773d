# ---------------------------------------------------------------------------
# global_route.tcl    Router capacity over the slices and the column
# ---------------------------------------------------------------------------

# The slices' abstracts block M1 to M6.  M7 over them keeps only the grid:
# its whole capacity there is taken from the router, just short of each
# slice's pin edge.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pdwc_slice"} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
        [list [expr {[$box xMin] / double($units) + 1.0}] [expr {[$box yMin] / double($units)}] \
              [expr {[$box xMax] / double($units) - 1.0}] [expr {[$box yMax] / double($units)}]] \
        -layer M7 -adjustment 1.0
}

# M6 over the log index column carries only the straight wires that cross
# it, with no cell or macro pin below them, so the router gets the whole
# of its capacity there.  Elsewhere M6 keeps the share held back for
# detailed routing.
set column_left  1e30
set column_right -1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set box [$inst getBBox]
    set column_left  [expr {min($column_left, [$box xMin] / double($units))}]
    set column_right [expr {max($column_right, [$box xMax] / double($units))}]
}
set die        [$block getDieArea]
set die_right  [expr {[$die xMax] / double($units)}]
set die_top    [expr {[$die yMax] / double($units)}]
set_global_routing_layer_adjustment M6 0.0
set_global_routing_region_adjustment [list 0.0 0.0 $column_left $die_top] \
    -layer M6 -adjustment $::env(TOP_UPPER_ADJUSTMENT)
set_global_routing_region_adjustment [list $column_right 0.0 $die_right $die_top] \
    -layer M6 -adjustment $::env(TOP_UPPER_ADJUSTMENT)
