# ---------------------------------------------------------------------------
# pre_cts.tcl    Clock tree preparation
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock wires
# ===========================================================================

# The tree is routed on M4 to M6.  The platform's clock wire (51 ohm/um)
# overstates its delay, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ===========================================================================
# Macro clock pins
# ===========================================================================

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers.  Their clock pins are taken off the clock net here
# and hung on the register tree after it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {![sta::is_clock [get_pins "[$inst getName]/$pin_name"]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 921 "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
