# ---------------------------------------------------------------------------
# scan_order.tcl    Scan chains ordered by clock leaf after the tree
# ---------------------------------------------------------------------------

# The chains are cut again into strips along x as scan_stitch.tcl cut them,
# and each strip is put in an order in which the flops of one leaf net of the
# clock tree follow each other, the leaves in turn up and down the strip.
# In the order of scan_stitch.tcl, a hop between the registers of two clock
# gates needed hold buffers in a third of the cases, and a hop within one
# gate's registers almost never.  Chain ends stay on their ports.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ===========================================================================
# Clock ports and chain ends
# ===========================================================================

# Clock port behind a flop: back from its clock pin through buffers,
# inverters and clock gates
proc scan_clock_port {net} {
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

# Buffer or inverter of the data path, which the chain may pass through
proc scan_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[llength [$master getMTerms]] <= 4 && [$inst findITerm A] ne "NULL"
                && [$inst findITerm Y] ne "NULL" && [$inst findITerm CLK] eq "NULL"}]
}

# Loads of a net: input pins, and output ports as the word "port"
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Net after the scan input port and the buffers that serve it alone, which
# feeds the first flop of a chain
proc scan_head_net {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![scan_is_buffer $inst]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Pin that takes the last flop of a chain on its way to the scan output port:
# the input of the first buffer that serves the port alone, or the port
proc scan_tail_sink {bterm} {
  set sink $bterm
  set net  [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![scan_is_buffer $driver] || [llength [scan_loads $net]] != 1} {
      return $sink
    }
    set sink [$driver findITerm A]
    set net  [$sink getNet]
  }
  return $sink
}

# ===========================================================================
# Flops by clock port
# ===========================================================================

array unset flops
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock     [scan_clock_port $clock_net]
  if {$clock eq ""} {
    utl::error FLW 961 "[$inst getName]: no clock port found"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock_net getName]]
}

# ===========================================================================
# Chains
# ===========================================================================

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain      [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set hops_before 0
set hops_after  0
set released    {}
foreach {clock count} $::env(SCAN_CHAINS) {
  set by_x  [lsort -real -decreasing -index 1 $flops($clock)]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]

    # Leaves of the strip, up and down it in rows of 5 um by their centres
    array unset leaf_flops
    foreach flop $strip {
      lappend leaf_flops([lindex $flop 3]) $flop
    }
    set leaves {}
    foreach leaf [array names leaf_flops] {
      set sum_x 0.0
      set sum_y 0.0
      foreach flop $leaf_flops($leaf) {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
        set sum_y [expr {$sum_y + [lindex $flop 2]}]
      }
      set size [llength $leaf_flops($leaf)]
      set row  [expr {int($sum_y / $size / 5.0)}]
      set key  [expr {$row % 2 ? -$sum_x / $size : $sum_x / $size}]
      lappend leaves [list $leaf $row $key]
    }
    set leaves [lsort -integer -index 1 [lsort -real -index 2 $leaves]]

    # Flops of each leaf, nearest first from where the chain stands
    set ordered {}
    set at_x [lindex $strip 0 1]
    set at_y [lindex $strip 0 2]
    foreach leaf $leaves {
      set left $leaf_flops([lindex $leaf 0])
      while {[llength $left]} {
        set best    0
        set nearest 1e30
        set index   0
        foreach flop $left {
          set distance [expr {abs([lindex $flop 1] - $at_x) + abs([lindex $flop 2] - $at_y)}]
          if {$distance < $nearest} {
            set nearest $distance
            set best    $index
          }
          incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $flop
        set at_x [lindex $flop 1]
        set at_y [lindex $flop 2]
      }
    }

    # A chain must not end on the first stage of a synchronizer, whose input
    # comes from another clock: the nearest other flop goes last instead.
    for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $ordered $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 966 "chain $chain holds synchronizer first stages only"
    }
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

    # Hops between clock nets in the old order, from the nets on the SI pins
    foreach flop $strip {
      set driver "NULL"
      set net    [[[lindex $flop 0] findITerm SI] getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![scan_is_buffer $driver]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne "NULL" && [$driver findITerm SI] ne "NULL"
          && [[[$driver findITerm CLK] getNet] getName] ne [lindex $flop 3]} {
        incr hops_before
      }
    }

    # Chain ends, then the flops joined in the new order
    set head [scan_head_net [$block findBTerm "scan_in\[$chain\]"]]
    set tail [scan_tail_sink [$block findBTerm "scan_out\[$chain\]"]]
    foreach flop $ordered {
      set scan_input [[lindex $flop 0] findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend released [[$scan_input getNet] getName]
      }
      $scan_input disconnect
    }
    set net   $head
    set clock_net ""
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      if {$clock_net ne "" && $clock_net ne [lindex $flop 3]} {
        incr hops_after
      }
      set clock_net [lindex $flop 3]
      set output [$inst findITerm QN]
      set net    [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      puts $chain_file "$chain [$inst getName]"
    }
    set old [$tail getNet]
    if {$old ne "NULL"} {
      lappend released [$old getName]
    }
    $tail disconnect
    $tail connect $net
    incr chain
  }
}
close $chain_file

# ===========================================================================
# Buffers left without loads
# ===========================================================================

# Buffers that drove only scan inputs of the old order go, with their nets.
set removed 0
while {[llength $released]} {
  set next {}
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [scan_loads $net]]} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![scan_is_buffer $driver]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend next [$input getName]
    }
    incr removed
  }
  set released $next
}

utl::info FLW 962 "Scan hops between clock nets: $hops_before before, $hops_after after; $removed buffers removed"
