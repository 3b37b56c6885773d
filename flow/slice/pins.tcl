# ---------------------------------------------------------------------------
# pins.tcl    Slice pins on the east edge
# ---------------------------------------------------------------------------

# Every pin lies on the east edge (the pin edge in R0), on every other track
# of M2, M4 and M6.  Pins are spread evenly down the edge in the order of the
# list below, north first, with the clock pin at the middle of the edge.
# Tracks under the M2 rails and the M6 supply straps are left free.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ===========================================================================
# Pin order, north to south
# ===========================================================================

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set order [concat \
  [bus out_p 511 0] \
  [bus cmd_data 511 256] \
  out_valid [bus out_kind 1 0] [bus out_status 2 0] [bus out_key 29 0] out_credit \
  cmd_credit [bus sts_lines 3 0] sts_idle sts_corrected sts_uncorrectable \
  [bus scan_out 7 0] \
  cmd_valid [bus cmd_kind 1 0] [bus cmd_disk 7 0] [bus cmd_key 29 0] \
  rst_n cfg_inject_single cfg_inject_double scan_en scan_mode [bus scan_in 7 0] \
  [bus cmd_data 255 0] \
  [bus out_q 511 0]]

set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set listed [lsort [concat $order clk]]
if {$ports ne $listed} {
  utl::error FLW 941 "pin list and ports differ: [llength $ports] ports, [llength $listed] listed"
}

# ===========================================================================
# Free tracks
# ===========================================================================

# M6 straps of the grid, as pdn.tcl draws them: bands of VDD and VSS pairs
# at the pitch, each VDD strap centred at its offset above the core
set strap_spacing [expr {round($::env(PDN_M6_SPACING) * $dbu)}]
set strap_pitch   [expr {round($::env(PDN_M6_PITCH) * $dbu)}]
set pin_width     [[$tech findLayer M6] getWidth]
set strap_spans {}

# Wires beside a strap wider than 32 nm need 72 nm of spacing
set clear [expr {round(0.072 * $dbu) + $pin_width / 2}]
foreach {offset width count} $::env(PDN_M6_BANDS) {
  set width [expr {round($width * $dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    set centre [expr {[$core yMin] + round($offset * $dbu) + $index * $strap_pitch}]
    lappend strap_spans [list [expr {$centre - $width / 2 - $clear}] \
                              [expr {$centre + $width / 2 + $strap_spacing + $width + $clear}]]
  }
}
set row_height    [expr {round(0.270 * $dbu)}]

set margin    [expr {round(1.0 * $dbu)}]

set slots {}
foreach {name length} {M2 0.400 M4 0.400 M6 0.500} {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set usable {}
  foreach y [lsort -integer -unique [[$block findTrackGrid $layer] getGridY]] {
    if {$y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
      continue
    }
    if {$name eq "M2" && ($y - [$core yMin]) % $row_height == 0} {
      continue
    }
    if {$name eq "M6"} {
      set covered 0
      foreach span $strap_spans {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
    }
    lappend usable $y
  }
  foreach {y next} $usable {
    lappend slots [list $y $name $length]
  }
}
set slots [lsort -integer -decreasing -index 0 $slots]

# ===========================================================================
# Clock at the middle
# ===========================================================================

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set nearest 1e30
foreach slot $slots {
  lassign $slot y name
  if {$name eq "M4" && abs($y - $middle) < $nearest} {
    set nearest [expr {abs($y - $middle)}]
    set clock_slot $slot
  }
}
set slots [lsearch -all -inline -exact -not $slots $clock_slot]

# ===========================================================================
# Placement
# ===========================================================================

proc place_on_slot {pin slot} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $slot y name length
  set x [expr {[[$block getDieArea] xMax] / double($dbu) - $length / 2.0}]
  place_pin -pin_name $pin -layer $name -location [list $x [expr {$y / double($dbu)}]] \
    -pin_size [list $length [expr {[[[ord::get_db_tech] findLayer $name] getWidth] / double($dbu)}]]
}

place_on_slot clk $clock_slot

set count [llength $order]
set free  [llength $slots]
if {$free < $count} {
  utl::error FLW 942 "$count pins for $free tracks on the pin edge"
}
for {set index 0} {$index < $count} {incr index} {
  place_on_slot [lindex $order $index] [lindex $slots [expr {$index * $free / $count}]]
}
utl::info FLW 943 "Pins placed: [expr {$count + 1}] on $free free tracks"
