# ---------------------------------------------------------------------------
# via_pads.tcl    Trim the M4 pads of the macro grids' vias
# ---------------------------------------------------------------------------

# The via generator sizes the M4 pad of a wide M4 to M5 via to the full
# height of the register files' 96 nm supply pins.  The deck forbids M4
# shapes whose height is an even multiple of 24 nm (M4.W.3), and the
# register files have no M4 in their GDS, so the pad stands alone there.
# Each such via is replaced by a copy whose pad spans its row of cuts only,
# as the vias over the line macros already have.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m4_width [$m4 getWidth]

# Vias to trim
set trimmed [dict create]
foreach via [$block getVias] {
  set pad ""
  set cut_low ""
  set cut_high ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    if {[$layer getName] eq "M4"} {
      set pad $box
    } elseif {[$layer getName] eq "V4"} {
      set low [$box yMin]
      set high [$box yMax]
      if {$cut_low eq "" || $low < $cut_low} { set cut_low $low }
      if {$cut_high eq "" || $high > $cut_high} { set cut_high $high }
    }
  }
  if {$pad eq "" || $cut_low eq ""} {
    continue
  }
  set height [expr {[$pad yMax] - [$pad yMin]}]
  if {$height < 2 * $m4_width || $height % (2 * $m4_width) != 0} {
    continue
  }
  set copy [odb::dbVia_create $block "[$via getName]_PAD"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$box eq $pad} {
      odb::dbBox_create $copy $layer [$box xMin] $cut_low [$box xMax] $cut_high
    } else {
      odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set trimmed [$via getName] $copy
}

# Special wiring
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![dict exists $trimmed [$via getName]]} {
        continue
      }
      set location [$sbox getViaXY]
      odb::dbSBox_create $swire [dict get $trimmed [$via getName]] \
        [lindex $location 0] [lindex $location 1] [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "via_pads: [dict size $trimmed] vias trimmed, $replaced placements replaced"
