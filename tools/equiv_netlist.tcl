# ---------------------------------------------------------------------------
# equiv_netlist.tcl    Netlist of a saved layout for equivalence
# ---------------------------------------------------------------------------
# Called as: laypnr -no_init -exit tools/equiv_netlist.tcl with ODB_FILE,
# NETLIST_FILE and REMOVE_PORTS in the environment (see tools/equiv.mk).

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Scan outputs carry the chains, which the RTL ties to 0.  They are taken
# off this copy of the netlist, and off the reference, before the proof.
set removed 0
foreach pattern $::env(REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "ports removed: $removed"

# Taps, fill and decaps have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
