# ---------------------------------------------------------------------------
# clock.tcl    Clock pins of macros and slices before the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# The tree is routed on M4 to M7.  The platform's clock wire (51 ohm/um)
# overstates its delay, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers.  Their clock pins are taken off the clock net here
# and hung on the register tree after it is built (flow/common/post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend ::macro_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 951 "SRAM clock pins taken off the tree: [llength $::macro_clock_pins]"

# ===========================================================================
# Slice clock pins
# ===========================================================================

# The slices are reached by trunks of their own, built after the register
# tree (flow/top/post_cts.tcl).  Their clock pins are taken off the clock
# net here, so that the tree builder balances the registers and clock gates
# alone.
set ::slice_clock_pins {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set iterm [[$block findInst $name] findITerm clk]
    lappend ::slice_clock_pins [list $name [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 952 "Slice clock pins taken off the tree: [llength $::slice_clock_pins]"
