# ---------------------------------------------------------------------------
# global_route.tcl    No top signal over the slices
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
