# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ---------------------------------------------------------------------------

# SCAN_CHAINS gives the chains of each clock port, as in "clk 7 apb_pclk 1".
# Chains are numbered in that order onto scan_in[n] and scan_out[n], from
# SCAN_FIRST_CHAIN on (0 if it is not set).  A chain holds the flops of one
# clock only, clock gates included, and the flops of a clock are cut into
# chains of equal length by their x position.  Each chain runs up and down
# its strip of the die in rows of 2 um.

set block [ord::get_db_block]

# ===========================================================================
# First placement
# ===========================================================================

# The step before leaves the cells unplaced when every pin is placed already
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ===========================================================================
# Scan flops by clock port
# ===========================================================================

# Clock port behind a flop: back from its clock pin through buffers,
# inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            break
          }
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
array unset flops
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 911 "[$inst getName]: no clock port found"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ===========================================================================
# Chains
# ===========================================================================

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![info exists flops($clock)]} {
    utl::error FLW 912 "no scan flops on clock $clock"
  }

  # Strips along x, the one at the pin edge (east) first
  set by_x  [lsort -real -decreasing -index 1 $flops($clock)]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]

    # Rows of 2 um, east to west and back
    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {int($y / 2.0)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

    # A chain must not end on the first stage of a synchronizer, whose input
    # comes from another clock: the nearest other flop goes last instead.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $ordered $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 914 "chain $chain holds synchronizer first stages only"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Scan input port into the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }

    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      puts $chain_file "$chain [$inst getName]"
    }

    # Last flop onto the scan output port, whose constant driver goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set driver "NULL"
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          set driver "NULL"
          break
        }
        set driver $iterm
      }
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set next "NULL"
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
      set old $next
    }

    utl::info FLW 913 "Scan chain $chain on $clock: [llength $ordered] flops"
    incr chain
  }
}
close $chain_file
