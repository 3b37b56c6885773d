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

# M6 carries every wire that crosses the log index column, and over the
# column it has no cell or macro pin below it, so the router gets its whole
# capacity.  This holds for the whole die: a region with a smaller share
# held back ends in a wall of overflow along its edge, which the crossing
# wires meet on their way to the column.
set_global_routing_layer_adjustment M6 0.0
