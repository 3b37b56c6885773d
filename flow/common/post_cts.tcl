# ---------------------------------------------------------------------------
# post_cts.tcl    Macro clocks, port budgets and repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Macro clock pins
# ===========================================================================

# Each macro gets a clock buffer of its own, fed from the input of the nearest
# tree buffer that drives scan flops of the same root through buffers alone.
# The macro then sees about the latency of the registers around it.

# Net at which a chain of buffers ends, going back from a net
proc buffer_chain_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Leaf buffers of the tree with their root net
set leaves {}
foreach net [$block getNets] {
  set driver    "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $driver [buffer_chain_root $net] $x $y]
}

set added 0
foreach macro_name [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 0 }]] {
  set macro [$block findInst $macro_name]
  set pins  [lsearch -all -inline -index 0 $::macro_clock_pins $macro_name]
  set root  [lindex $pins 0 2]

  # Nearest leaf buffer on the same root
  set pin_box [[$macro findITerm [lindex $pins 0 1]] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best    "NULL"
  set nearest 1e30
  foreach leaf $leaves {
    lassign $leaf driver leaf_root x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_root eq $root && $distance < $nearest} {
      set best    $driver
      set nearest $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 931 "$macro_name: no register tree buffer on $root"
  }

  # Buffer just outside the pin edge of the macro, legalised below
  set buffer [odb::dbInst_create $block [$best getMaster] "${macro_name}_clock_buffer"]
  set net    [odb::dbNet_create $block "${macro_name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm [lindex $pin 1]] connect $net
  }
  if {[$macro getOrient] in {R0 MX}} {
    set x [expr {$pin_x - 4 * $dbu}]
  } else {
    set x [expr {$pin_x + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 932 "Macro clock buffers added: $added"

# ===========================================================================
# Port budgets against the built tree
# ===========================================================================

# The constraints are read again now that the tree exists, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# ===========================================================================
# Repair
# ===========================================================================

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
