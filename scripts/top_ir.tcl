# ---------------------------------------------------------------------------
# top_ir.tcl    Static drop of the top with the slices' loads spread
# ---------------------------------------------------------------------------

set net     $::env(IR_NET)
set volts   $::env(IR_VOLTS)
set limit   $::env(IR_LIMIT_PCT)
set work    $::env(IR_WORK)
set report  $work/$net.txt
file mkdir $work
set out [open $report w]
proc say {text} {
    puts $::out $text
    puts $text
}
proc finish {status} {
    close $::out
    exit $status
}
proc fail_inputs {text} {
    say "FAIL  $::net      inputs: $text"
    finish 1
}

# ===========================================================================
# Slice supply points and their shares
# ===========================================================================

set slice_watts [expr {$::env(IR_SLICE_MW) / 1000.0}]
if {$slice_watts <= 0} {
    fail_inputs "no slice power"
}

set handle [open $::env(IR_SLICE_POINTS)]
set text [read $handle]
close $handle
if {![regexp "\n$net = \\\[\n(.*?)\n\\\]" $text -> body]} {
    fail_inputs "no $net points in $::env(IR_SLICE_POINTS)"
}
set points {}
foreach line [split $body \n] {
    if {![regexp {^\s*\["M6", ([0-9.]+), ([0-9.]+)\],?\s*$} $line -> x y]} {
        fail_inputs "unparsed line in $::env(IR_SLICE_POINTS): $line"
    }
    lappend points [list $x $y]
}
set point_count [llength $points]

# Even spread, or that of the slice's own run: the current that leaves the
# M6 nodes nearest each point on the strap under it, where that run's
# sources join its grid.  The file's currents carry no sign, and all of
# them flow away from a source's nodes.
set spread $::env(IR_SPREAD)
set shares {}
if {$spread eq "even"} {
    foreach point $points {
        lappend shares [expr {1.0 / $point_count}]
    }
} else {
    set csv $spread/$net.current.csv
    if {![file readable $csv]} {
        fail_inputs "no slice current file $csv"
    }
    set handle [open $csv]
    gets $handle header
    if {![string match "Node0 Layer,*,Current" $header]} {
        fail_inputs "unknown header in $csv: $header"
    }
    set segments {}
    set strap_nodes [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            fail_inputs "unparsed line in $csv: $line"
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        if {$layer0 ne "M6" && $layer1 ne "M6"} continue
        if {![string is double -strict $amps]} {
            fail_inputs "unparsed line in $csv: $line"
        }
        lappend segments $fields
        foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
            if {$layer eq "M6"} {
                dict set strap_nodes $y $x 1
            }
        }
    }
    close $handle

    set owner [dict create]
    set index 0
    foreach point $points {
        lassign $point px py
        set nearest ""
        set found {}
        dict for {y xs} $strap_nodes {
            if {abs($y - $py) > 0.3} continue
            foreach x [dict keys $xs] {
                set distance [expr {abs($x - $px)}]
                if {$nearest eq "" || $distance < $nearest - 1e-6} {
                    set nearest $distance
                    set found [list $x,$y]
                } elseif {abs($distance - $nearest) <= 1e-6} {
                    lappend found $x,$y
                }
            }
        }
        if {$nearest eq "" || $nearest > 1.0} {
            fail_inputs "no M6 node within 1 um of the slice point ($px, $py) in $csv"
        }
        foreach node $found {
            dict set owner $node $index
        }
        incr index
    }
    set amps_at [lrepeat $point_count 0.0]
    foreach fields $segments {
        lassign $fields layer0 x0 y0 layer1 x1 y1 amps
        set end0 [expr {$layer0 eq "M6" && [dict exists $owner $x0,$y0] ? [dict get $owner $x0,$y0] : -1}]
        set end1 [expr {$layer1 eq "M6" && [dict exists $owner $x1,$y1] ? [dict get $owner $x1,$y1] : -1}]
        if {($end0 < 0) == ($end1 < 0)} continue
        set index [expr {max($end0, $end1)}]
        lset amps_at $index [expr {[lindex $amps_at $index] + $amps}]
    }
    set total [tcl::mathop::+ {*}$amps_at]

    # The shares come from the slice's run, the power from its sign-off
    # figure; the two must be of one run.
    set expected [expr {$slice_watts / $volts}]
    if {abs($total - $expected) > 0.02 * $expected} {
        fail_inputs [format "the slice's points draw %.1f mA in %s, its power %.1f mW gives %.1f mA" \
                         [expr {1000 * $total}] $csv [expr {1000 * $slice_watts}] [expr {1000 * $expected}]]
    }
    foreach amps $amps_at {
        lappend shares [expr {$amps / $total}]
    }
}

# ===========================================================================
# Design
# ===========================================================================

foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# Resistance of the power-only layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db     [ord::get_db]
set block  [ord::get_db_block]
set units  [expr {double([$block getDbUnitsPerMicron])}]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
    fail_inputs "no net $net"
}

# ===========================================================================
# Power of the top's own cells
# ===========================================================================

# The top's cells and macros draw the power of the top's sign-off power run,
# whose activity comes from the workload, as the sign-off drop check takes
# it.  Each instance of that run must be in this layout with its master,
# and each placed cell of the layout in that run.  With "vectorless" the
# timer's default activity stands instead, which made the index's ECC
# parity trees draw up to 240 times their workload power.
set cell_power $::env(IR_CELL_POWER)
if {$cell_power ne "vectorless"} {
    if {![file readable $cell_power]} {
        fail_inputs "no power run $cell_power"
    }
    set handle [open $cell_power]
    gets $handle header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail_inputs "unknown header in $cell_power: $header"
    }
    # Each SRAM draws the limits' estimate on top of its model's power, as
    # sign-off adds it
    set limits [open $::env(IR_LIMITS)]
    set text [read $limits]
    close $limits
    if {![regexp {\nmacro_mw\s*=\s*\{([^\}]*)\}} $text -> pairs]} {
        fail_inputs "no macro_mw in $::env(IR_LIMITS)"
    }
    set macro_watts [dict create]
    foreach pair [split $pairs ,] {
        if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*([0-9.]+)\s*$} $pair -> macro milliwatts]} {
            fail_inputs "unparsed macro_mw entry in $::env(IR_LIMITS): $pair"
        }
        dict set macro_watts $macro [expr {$milliwatts / 1000.0}]
    }

    set powered [dict create]
    set cell_watts 0.0
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        lassign $fields name master - - - watts
        if {[llength $fields] != 6 || ![string is double -strict $watts]} {
            fail_inputs "unparsed line in $cell_power: $line"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            fail_inputs "$name ($master) of $cell_power is not in the layout as such"
        }
        if {$master eq "pdwc_slice"} continue
        if {[dict exists $macro_watts $master]} {
            set watts [expr {$watts + [dict get $macro_watts $master]}]
        }
        dict set powered [$inst getName] 1
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set cell_watts [expr {$cell_watts + $watts}]
    }
    close $handle
    set missing 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pdwc_slice" && ![dict exists $powered [$inst getName]]} {
            incr missing
        }
    }
    if {$missing} {
        fail_inputs "$missing instances of the layout have no power in $cell_power"
    }
}

# ===========================================================================
# Vias into the slices
# ===========================================================================

# M6-M7 vias of the net, binned by whole microns of x, and its M8 and M9
# straps
set via_bins [dict create]
set straps(M8) {}
set straps(M9) {}
foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M8" || $layer eq "M9"} {
                lappend straps($layer) [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                                            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
            }
            continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        set rect [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        for {set bin [expr {int(floor([lindex $rect 0]))}]} {$bin <= int(floor([lindex $rect 2]))} {incr bin} {
            dict lappend via_bins $bin $rect
        }
    }
}
proc via_at {x y} {
    set bin [expr {int(floor($x))}]
    if {![dict exists $::via_bins $bin]} {
        return 0
    }
    foreach rect [dict get $::via_bins $bin] {
        lassign $rect left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# ===========================================================================
# Slice loads
# ===========================================================================

# analyze_power_grid draws a block's whole current at one node, tied to the
# middle of each of its pin shapes, and takes neither a current file nor
# current sources (-vsrc holds ideal voltage sources only).  So each slice's
# pin is taken off the net, and load cells draw its current, one at each of
# its supply points, with a pin of an 80 nm square of M6 under the top's
# M6-M7 via there.  The via and the top's M7 to M9 are then the top's share
# of the drop, and the slice's own M6 and below stay with its own run.  The
# cells' LEF is written for the run, and nothing is written back to the
# database.  Probes of the same kind on M7 to M9 draw nothing.
set pin_size 0.08
set lef_path $work/$net.loads.lef
set handle [open $lef_path w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach layer {M6 M7 M8 M9} {
    puts $handle [format {
MACRO top_ir_%s_%s
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE %s BY %s ;
  PIN %s
    DIRECTION INOUT ;
    USE %s ;
    PORT
      LAYER %s ;
        RECT 0 0 %s %s ;
    END
  END %s
END top_ir_%s_%s} $net $layer $pin_size $pin_size $net [expr {$net eq "VSS" ? "GROUND" : "POWER"}] \
        $layer $pin_size $pin_size $net $net $layer]
}
puts $handle "\nEND LIBRARY"
close $handle
read_lef -library $lef_path

proc add_cell {name layer x y} {
    set master [$::db findMaster top_ir_${::net}_$layer]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round(($x - $::pin_size / 2) * $::units)}] [expr {round(($y - $::pin_size / 2) * $::units)}]
    $inst setPlacementStatus FIRM
    [$inst findITerm $::net] connect $::supply
    return $inst
}

# Slice frame to top frame, by the instance's orientation
proc to_top {inst x y} {
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] / $::units}]
    set bottom [expr {[$box yMin] / $::units}]
    set width  [expr {[$box getDX] / $::units}]
    set height [expr {[$box getDY] / $::units}]
    switch [$inst getOrient] {
        R0    { return [list [expr {$left + $x}]          [expr {$bottom + $y}]] }
        MX    { return [list [expr {$left + $x}]          [expr {$bottom + $height - $y}]] }
        MY    { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
        R180  { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
        default { fail_inputs "[$inst getName] in orientation [$inst getOrient]" }
    }
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pdwc_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    fail_inputs "[llength $slices] slices found, 4 expected"
}

set off_via 0
set load_watts 0.0
foreach slice $slices {
    set slice_name [$slice getName]
    set iterm [$slice findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] ne $supply} {
        fail_inputs "$slice_name/$net is not on $net"
    }
    $iterm disconnect
    set_pdnsim_inst_power -inst $slice_name -power 0
    set index 0
    foreach point $points share $shares {
        incr index
        lassign [to_top $slice {*}$point] x y
        if {![via_at $x $y]} {
            incr off_via
            continue
        }
        set name top_ir_load_${slice_name}_$index
        add_cell $name M6 $x $y
        set watts [expr {$slice_watts * $share}]
        set_pdnsim_inst_power -inst $name -power $watts
        set load_watts [expr {$load_watts + $watts}]
        set ::load_at($name) [list $slice_name {*}$point $x $y]
    }
}
if {$off_via} {
    fail_inputs "$off_via of [expr {4 * $point_count}] slice points have no M6-M7 via of $net"
}

# ===========================================================================
# Drop
# ===========================================================================

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set csv $work/$net.voltage.csv
file delete $csv
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $csv
if {![file exists $csv]} {
    fail_inputs "the drop analysis of $net wrote no voltages"
}

# Worst node of the top's own cells and macros, and of the slice points
proc read_drops {csv} {
    set handle [open $csv]
    gets $handle header
    set drops {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail_inputs "unparsed line in $csv: $line"
        }
        lassign $fields name terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            fail_inputs "unparsed line in $csv: $line"
        }
        lappend drops [list $name $x $y [expr {$::net eq "VSS" ? $voltage : $::volts - $voltage}]]
    }
    close $handle
    return $drops
}

set own   {{} 0 0 -1.0}
set slice {{} 0 0 -1.0}
set slice_count 0
foreach entry [read_drops $csv] {
    lassign $entry name x y drop
    if {[info exists ::load_at($name)]} {
        incr slice_count
        if {$drop > [lindex $slice 3]} {
            set slice $entry
        }
    } elseif {[string match "u_slice?" $name]} {
        fail_inputs "$name is still on $net"
    } elseif {$drop > [lindex $own 3]} {
        set own $entry
    }
}
if {$slice_count != [array size ::load_at] || [lindex $own 3] < 0} {
    fail_inputs "$slice_count of [array size ::load_at] slice points and [expr {[lindex $own 3] < 0 ? "no" : "some"}] own cells in $csv"
}

proc percent {drop} {
    expr {100.0 * $drop / $::volts}
}
lassign $slice load_name
lassign $::load_at($load_name) slice_name local_x local_y
say [format "NOTE  %s      slices %.1f mW at %d points (%s spread), drawn as the slices' sign-off gives" \
         $net [expr {1000 * $load_watts}] [array size ::load_at] [expr {$spread eq "even" ? "even" : "own run's"}]]
say [format "NOTE  %s      top's own cells: %s" $net \
         [expr {$cell_power eq "vectorless" ? "the timer's default activity" : \
                [format "%.1f mW of the power run %s" [expr {1000 * $cell_watts}] $cell_power]}]]
say [format "NOTE  %s      top's own cells: %.2f %% (%.1f mV) at %s (%s, %s)" \
         $net [percent [lindex $own 3]] [expr {1000 * [lindex $own 3]}] {*}[lrange $own 0 2]]
say [format "NOTE  %s      slice points:    %.2f %% (%.1f mV) at %s (%s, %s), its point (%s, %s)" \
         $net [percent [lindex $slice 3]] [expr {1000 * [lindex $slice 3]}] $slice_name \
         {*}[lrange $slice 1 2] $local_x $local_y]

# ===========================================================================
# Split of the worst point's drop
# ===========================================================================

# Probes that draw nothing, in a second solution: on the M7 strap over the
# point, on the nearest M8 strap across it, on the M9 strap over that
# crossing and on the nearest bump point
proc nearest {rects along across axis} {
    set best ""
    foreach rect $rects {
        lassign $rect left bottom right top
        if {$axis eq "x"} {
            if {$along < $left || $along > $right} continue
            set centre [expr {($bottom + $top) / 2.0}]
        } else {
            if {$along < $bottom || $along > $top} continue
            set centre [expr {($left + $right) / 2.0}]
        }
        if {$best eq "" || abs($centre - $across) < abs($best - $across)} {
            set best $centre
        }
    }
    if {$best eq ""} {
        fail_inputs "no $::net strap over ($along, $across)"
    }
    return $best
}
lassign $slice - point_x point_y
set m8_y [nearest $straps(M8) $point_x $point_y x]
set m9_x [nearest $straps(M9) $m8_y $point_x y]
set bump ""
set handle [open $::env(IR_SOURCES)]
while {[gets $handle line] >= 0} {
    lassign [split $line ,] bump_x bump_y
    set distance [expr {hypot($bump_x - $point_x, $bump_y - $point_y)}]
    if {$bump eq "" || $distance < [lindex $bump 2]} {
        set bump [list [string trim $bump_x] [string trim $bump_y] $distance]
    }
}
close $handle
lassign $bump bump_x bump_y
set bump_x [nearest $straps(M9) $bump_y $bump_x y]
set probes [list bump M9 $bump_x $bump_y above M9 $m9_x $m8_y \
                 crossing M8 $point_x $m8_y strap M7 $point_x $point_y]
foreach {probe layer x y} $probes {
    add_cell top_ir_probe_$probe $layer $x $y
    set_pdnsim_inst_power -inst top_ir_probe_$probe -power 0
}
set probe_csv $work/$net.probes.csv
file delete $probe_csv
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $probe_csv
if {![file exists $probe_csv]} {
    fail_inputs "the probed drop analysis of $net wrote no voltages"
}
foreach entry [read_drops $probe_csv] {
    lassign $entry name - - drop
    set probe_drop($name) $drop
}
set labels [list "bump point" "M8 and M9 to over the point" "M9 to M8" "M8 to M7" "M6-M7 via"]
set previous 0.0
set parts {}
foreach name [list top_ir_probe_bump top_ir_probe_above top_ir_probe_crossing top_ir_probe_strap $load_name] \
        label $labels {
    if {![info exists probe_drop($name)]} {
        fail_inputs "no $name in $probe_csv"
    }
    lappend parts [format "%s %.1f mV" $label [expr {1000 * ($probe_drop($name) - $previous)}]]
    set previous $probe_drop($name)
}
say [format "NOTE  %s      split at the worst point, from the bump at (%s, %s), %.1f um away: %s" \
         $net {*}$bump [join $parts ", "]]

set worst [expr {max([lindex $own 3], [lindex $slice 3])}]
set where [expr {[lindex $own 3] >= [lindex $slice 3] ? [lindex $own 0] : "$slice_name point ($local_x, $local_y)"}]
set verdict [expr {[percent $worst] <= $limit ? "PASS" : "FAIL"}]
say [format "%s  %s      %.2f %% (%.1f mV) at %s, at most %.2f %%" \
         $verdict $net [percent $worst] [expr {1000 * $worst}] $where $limit]
finish [expr {$verdict eq "PASS" ? 0 : 1}]
