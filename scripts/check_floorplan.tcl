# ---------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets of a placed level
# ---------------------------------------------------------------------------
# Run in the layout tool with CHECK_LEVEL (pdwc or pdwc_slice), CHECK_DEF and
# CHECK_LEFS (technology first), and the flow's settings in the environment.
# Prints one PASS or FAIL line a target and exits 1 on any failure.

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set channel_max      12.0
set keepout_min      35.0
set chain_count      8
set chain_spread_max 1
set apart_clocks     {apb_pclk}
set shift_mhz        100.0
set slice_start_util 63.0
set slice_util_max   75.0
set centre_util_max  60.0
set top_layer        [dict create pdwc M7 pdwc_slice M6]
set slice_corners    [dict create u_slice0 {west north R0 east} u_slice1 {west south MX east} \
                                  u_slice2 {east north MY west} u_slice3 {east south R180 west}]
set west_pin_layers  {M2 M4 M6}
set slice_pin_layers {M2 M4 M6}
set tolerance        0.5

set failures 0
proc report {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report settings/$name 0 "not given to the check"
        return ""
    }
    return $::env($name)
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set level [need CHECK_LEVEL]
foreach lef [need CHECK_LEFS] {
    read_lef $lef
}
read_def [need CHECK_DEF]

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {$value / $::units} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc blocks {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

proc is_sequential {master} {
    expr {[string match "DFF*" [$master getName]] || [string match "SDF*" [$master getName]]}
}

# Side of a box that its signal pins lie on, from where they sit in the
# placed instance.
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] left bottom right top
    set sums {0.0 0.0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        lset sums 0 [expr {[lindex $sums 0] + ($x0 + $x1) / 2.0}]
        lset sums 1 [expr {[lindex $sums 1] + ($y0 + $y1) / 2.0}]
        incr count
    }
    if {!$count} { return none }
    set x [expr {[lindex $sums 0] / $count}]
    set y [expr {[lindex $sums 1] / $count}]
    set gaps [dict create west [expr {$x - $left}] east [expr {$right - $x}] \
                          south [expr {$y - $bottom}] north [expr {$top - $y}]]
    lindex [lsort -real -stride 2 -index 1 $gaps] 0
}

proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    lsort -unique $sides
}

proc port_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc port_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}] [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
}

proc layer_number {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

lassign [box_um $die] die_left die_bottom die_right die_top
lassign [box_um $core] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]

if {![llength [$block getInsts]]} {
    report design 0 "the DEF holds no instances"
}

# ---------------------------------------------------------------------------
# Settings of the flow
# ---------------------------------------------------------------------------

set wanted_layer [dict get $top_layer $level]
set max_layer [need MAX_ROUTING_LAYER]
report settings/routing_layer [expr {$max_layer eq $wanted_layer}] "MAX_ROUTING_LAYER $max_layer (signal up to $wanted_layer)"

if {$level eq "pdwc"} {
    set channel_setting [need TOP_CHANNEL_UM]
    set keepout_setting [need TOP_KEEPOUT_UM]
    report settings/channel [expr {$channel_setting ne "" && $channel_setting <= $channel_max}] "TOP_CHANNEL_UM $channel_setting (at most $channel_max)"
    report settings/keepout [expr {$keepout_setting ne "" && $keepout_setting >= $keepout_min - $tolerance}] "TOP_KEEPOUT_UM $keepout_setting (about $keepout_min)"
}

# ---------------------------------------------------------------------------
# Routing layers of the layout
# ---------------------------------------------------------------------------

set highest 0
set highest_name none
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        set level_number [[$shape getTechLayer] getRoutingLevel]
        if {$level_number > $highest} {
            set highest $level_number
            set highest_name [[$shape getTechLayer] getName]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach layer [port_layers $bterm] {
        if {[layer_number $layer] > $highest} {
            set highest [layer_number $layer]
            set highest_name $layer
        }
    }
}
report layers/signal [expr {$highest <= [layer_number $wanted_layer]}] "highest signal wire or pin on $highest_name (at most $wanted_layer)"

# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------

# Every macro is placed.  At the top none is turned by 90 degrees, since
# the slices' pin edges and the SRAMs' pin columns must stay upright.
set turned {}
foreach inst [blocks] {
    if {$level eq "pdwc" && [$inst getOrient] ni {R0 MX MY R180}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
        lappend turned "[$inst getName] unplaced"
    }
}
report macros/orientation [expr {![llength $turned] && [llength [blocks]]}] \
    "[llength [blocks]] macros placed[expr {$level eq {pdwc} ? {, none turned by 90 degrees} : {}}] [join $turned {, }]"

# ---------------------------------------------------------------------------
# Top level: slices, channels, keep-outs, centre macros
# ---------------------------------------------------------------------------

if {$level eq "pdwc"} {
    set slices [dict create]
    foreach name [dict keys $slice_corners] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pdwc_slice"} {
            report slices/$name 0 "no instance of pdwc_slice"
            continue
        }
        dict set slices $name $inst
        lassign [dict get $slice_corners $name] across along orientation facing
        lassign [box_um [$inst getBBox]] left bottom right top
        set at_x [expr {$across eq "west" ? abs($left - $core_left) : abs($right - $core_right)}]
        set at_y [expr {$along eq "south" ? abs($bottom - $core_bottom) : abs($top - $core_top)}]
        set side [pin_side $inst]
        report slices/$name [expr {$at_x <= $tolerance && $at_y <= $tolerance && [$inst getOrient] eq $orientation && $side eq $facing}] \
            "[$inst getOrient] at the $along-$across corner ([format %.2f $at_x], [format %.2f $at_y] um off), pins facing $side (wanted $orientation, $facing)"
    }

    if {[dict size $slices] == 4} {
        lassign [box_um [[dict get $slices u_slice0] getBBox]] west_left west_channel_top west_right
        lassign [box_um [[dict get $slices u_slice1] getBBox]] - - - west_channel_bottom
        lassign [box_um [[dict get $slices u_slice2] getBBox]] east_left east_channel_top east_right
        lassign [box_um [[dict get $slices u_slice3] getBBox]] - - - east_channel_bottom
        foreach {name low high} [list west $west_channel_bottom $west_channel_top east $east_channel_bottom $east_channel_top] {
            set width [expr {$high - $low}]
            report channels/$name [expr {$width >= 0 && $width <= $channel_max + 0.001}] "[format %.3f $width] um (at most $channel_max)"
        }

        # Slice pins on the top's tracks, in every orientation: a pin off
        # the tracks of its layer can be reached only from the layer above
        set off_track {}
        set on_track 0
        foreach name [dict keys $slices] {
            set inst [dict get $slices $name]
            set transform [$inst getTransform]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set layer [$shape getTechLayer]
                        if {$layer eq "NULL" || [$layer getName] ni $slice_pin_layers} continue
                        set grid [$block findTrackGrid $layer]
                        set rect [odb::Rect]
                        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                        $transform apply $rect
                        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                        if {$grid ne "NULL" && $centre in [$grid getGridY]} {
                            incr on_track
                        } else {
                            lappend off_track "$name/[[$iterm getMTerm] getName] on [$layer getName]"
                        }
                    }
                }
            }
        }
        report slices/pin_tracks [expr {$on_track > 0 && ![llength $off_track]}] \
            "$on_track slice pins on the top's tracks, [llength $off_track] off them[expr {[llength $off_track] ? ": [join [lrange $off_track 0 4] {, }]" : ""}]"

        # Keep-outs in front of each pin edge, and the centre between them
        set centre_left  $west_right
        set centre_right $east_left
        set crowded {}
        foreach {name edge direction} [list u_slice0 $centre_left 1 u_slice1 $centre_left 1 u_slice2 $centre_right -1 u_slice3 $centre_right -1] {
            lassign [box_um [[dict get $slices $name] getBBox]] - bottom - top
            set near [expr {min($edge, $edge + $direction * $keepout_min)}]
            set far  [expr {max($edge, $edge + $direction * $keepout_min)}]
            foreach inst [blocks] {
                if {[[$inst getMaster] getName] eq "pdwc_slice"} continue
                lassign [box_um [$inst getBBox]] x0 y0 x1 y1
                if {$x1 > $near + $tolerance && $x0 < $far - $tolerance && $y1 > $bottom && $y0 < $top} {
                    lappend crowded "[$inst getName] in front of $name"
                }
            }
        }
        report keepouts/pin_edges [expr {![llength $crowded]}] \
            "no macro within $keepout_min um of a slice pin edge [join $crowded {, }]"

        # Centre macros: index back to back, staging stacks facing outward
        set wanted [dict create u_index0 {fakeram7_2048x39 R0 west} u_index1 {fakeram7_2048x39 MY east} \
                                u_stage_p_lo {fakeram7_64x256 R0 west} u_stage_q_lo {fakeram7_64x256 R0 west} \
                                u_stage_p_hi {fakeram7_64x256 MY east} u_stage_q_hi {fakeram7_64x256 MY east}]
        set found [dict create]
        dict for {wrapper want} $wanted {
            lassign $want master orientation facing
            set matches [lmap inst [blocks] {
                if {[[$inst getMaster] getName] ne $master || ![string match "*${wrapper}*" [$inst getName]]} continue
                set inst
            }]
            if {[llength $matches] != 1} {
                report centre/$wrapper 0 "[llength $matches] instances of $master"
                continue
            }
            set inst [lindex $matches 0]
            dict set found $wrapper $inst
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set inside [expr {$x0 >= $centre_left - $tolerance && $x1 <= $centre_right + $tolerance}]
            set side [pin_side $inst]
            report centre/$wrapper [expr {$inside && [$inst getOrient] eq $orientation && $side eq $facing}] \
                "[$inst getOrient], pins facing $side, [expr {$inside ? {inside} : {outside}}] the centre (wanted $orientation, $facing)"
        }
        if {[dict exists $found u_index0] && [dict exists $found u_index1]} {
            lassign [box_um [[dict get $found u_index0] getBBox]] - - index0_right
            lassign [box_um [[dict get $found u_index1] getBBox]] index1_left
            set middle [expr {($centre_left + $centre_right) / 2.0}]
            report centre/back_to_back [expr {abs($index0_right - $index1_left) <= $tolerance && abs($index0_right - $middle) <= 1.0}] \
                "index macros meet at [format %.2f $index0_right] um, the centre line at [format %.2f $middle] um"
        }

        # Utilization of the centre
        set free [expr {($centre_right - $centre_left) * ($core_top - $core_bottom)}]
        set cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set area [expr {($x1 - $x0) * ($y1 - $y0)}]
            if {$x0 < $centre_left - $tolerance || $x1 > $centre_right + $tolerance} continue
            if {[$master isBlock]} {
                set free [expr {$free - $area}]
            } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
                set cells [expr {$cells + $area}]
            }
        }
        set centre_util [expr {$free > 0 ? 100.0 * $cells / $free : 100.0}]
        report utilization/centre [expr {$cells > 0 && $centre_util <= $centre_util_max}] \
            "[format %.1f $centre_util]% of the centre's free [format %.0f $free] um2 (about 50, at most $centre_util_max)"

        # Ports: sides, middle third, layers
        set third_left  [expr {$die_left + $die_width / 3.0}]
        set third_right [expr {$die_left + 2.0 * $die_width / 3.0}]
        set centre_mid  [expr {($centre_left + $centre_right) / 2.0}]
        set misplaced {}
        set counted 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            incr counted
            set sides [port_side $bterm]
            set layers [port_layers $bterm]
            lassign [port_centre $bterm] x y
            switch -glob -- $name {
                host_* {
                    set fine [expr {$sides eq "north" && $x >= max($third_left, $centre_left) && $x <= min($third_right, $centre_right)}]
                }
                rd_* - wr_* - rst_n - clk {
                    set fine [expr {$sides eq "south" && $x >= max($third_left, $centre_left) && $x <= min($third_right, $centre_right)}]
                    if {[regexp {^wr_data\[(\d+)\]$} $name -> bit]} {
                        set fine [expr {$fine && ($bit < 256 ? $x < $centre_mid : $x > $centre_mid)}]
                    }
                    if {$name eq "clk"} {
                        set fine [expr {$fine && abs($x - $centre_mid) <= 2.0}]
                    }
                }
                apb_* - irq - scan_* {
                    set fine [expr {$sides eq "west" && $y > $west_channel_bottom && $y < $west_channel_top && [lindex $layers 0] in $west_pin_layers}]
                }
                default {
                    set fine 0
                }
            }
            if {!$fine} {
                lappend misplaced "$name ($sides [format {%.2f %.2f} $x $y] $layers)"
            }
        }
        report pins/sides [expr {$counted && ![llength $misplaced]}] \
            "$counted ports on their edges, north and south in the middle third over the centre, west at the channel mouth on [join $west_pin_layers /][expr {[llength $misplaced] ? "; misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]"
    }
}

# ---------------------------------------------------------------------------
# Partition: pin edge and utilization
# ---------------------------------------------------------------------------

if {$level eq "pdwc_slice"} {
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr counted
        set layers [port_layers $bterm]
        if {[port_side $bterm] ne "east" || [lindex $layers 0] ni $slice_pin_layers || [llength $layers] != 1} {
            lappend misplaced "[$bterm getName] ([port_side $bterm] $layers)"
        }
    }
    report pins/sides [expr {$counted && ![llength $misplaced]}] \
        "$counted ports on the east pin edge on [join $slice_pin_layers /][expr {[llength $misplaced] ? "; misplaced: [join [lrange $misplaced 0 9] {, }]" : ""}]"

    # Lanes: a column of each P macro above its Q macro, the check-byte column
    # in the middle third and the tags in the quarter at the pin edge.
    set core_width [expr {$core_right - $core_left}]
    set arrangement {}
    foreach lane {0 1 2 3 4 5 6 7 check} {
        set wrappers [expr {$lane eq "check" ? {u_line_check_p u_line_check_q} : [list u_line_p$lane u_line_q$lane]}]
        set pair {}
        foreach wrapper $wrappers {
            foreach inst [blocks] {
                if {[string match "*${wrapper}.*" [$inst getName]] || [string match "*${wrapper}/*" [$inst getName]]} {
                    lappend pair $inst
                }
            }
        }
        if {[llength $pair] != 2} {
            lappend arrangement "lane $lane: [llength $pair] macros"
            continue
        }
        lassign [box_um [[lindex $pair 0] getBBox]] p_left p_bottom p_right p_top
        lassign [box_um [[lindex $pair 1] getBBox]] q_left q_bottom q_right q_top
        # Q stands east of its P but still in its own column, short of the
        # next column's P, which leaves the lane buses a path between the
        # macro columns.
        set next_left $core_right
        foreach other [blocks] {
            if {![string match "*u_line_p*" [$other getName]] && ![string match "*u_line_check_p*" [$other getName]]} {
                continue
            }
            set other_left [lindex [box_um [$other getBBox]] 0]
            if {$other_left > $p_left + $tolerance && $other_left < $next_left} {
                set next_left $other_left
            }
        }
        if {$p_bottom < $q_top - $tolerance || $q_left < $p_left - $tolerance || $q_right > $next_left + $tolerance} {
            lappend arrangement "lane $lane: P not above Q"
        }
        if {$lane eq "check"} {
            set middle [expr {($p_left + $p_right) / 2.0}]
            if {$middle < $core_left + $core_width / 3.0 || $middle > $core_left + 2.0 * $core_width / 3.0} {
                lappend arrangement "check column at [format %.1f $middle] um, outside the middle third"
            }
        }
    }
    foreach inst [blocks] {
        if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
        lassign [box_um [$inst getBBox]] - - right
        if {$right < $core_right - $core_width / 4.0} {
            lappend arrangement "[$inst getName] [format %.1f [expr {$core_right - $right}]] um from the pin edge"
        }
    }
    report macros/arrangement [expr {![llength $arrangement]}] \
        "lanes of P above Q, check bytes in the middle, tags at the pin edge [join $arrangement {; }]"

    set clock [$block findBTerm clk]
    if {$clock eq "NULL"} {
        report pins/clock 0 "no clk port"
    } else {
        lassign [port_centre $clock] - y
        set middle [expr {($die_bottom + $die_top) / 2.0}]
        report pins/clock [expr {abs($y - $middle) <= 2.0}] "clk at [format %.2f $y] um, the pin edge's middle at [format %.2f $middle] um"
    }

    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set placed_util [expr {100.0 * $used / $core_area}]
    report utilization/core [expr {$placed_util >= $slice_start_util - 3.0 && $placed_util <= $slice_util_max}] \
        "cells and macros fill [format %.1f $placed_util]% of the core (from a start at $slice_start_util, at most $slice_util_max)"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Loads of a net that carry a chain on: scan inputs of flops and slices,
# scan output ports, and buffers or inverters in between.
proc chain_targets {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_sequential $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        } elseif {[$master isBlock]} {
            if {[string match "scan_in*" [[$iterm getMTerm] getName]]} {
                lappend found [list block $iterm]
            }
        } elseif {$depth < 64 && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_targets [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock port of a flop and the edge it samples on: the clock net traced back
# through buffers, inverters and clock gates, each inverter turning the edge.
proc clock_source {inst} {
    set edge [expr {[regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $edge] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { set input [$cell findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list none $edge]
}

# First stage of a synchronizer: named so in the RTL's two synchronizers, or
# a flop whose data input comes through buffers from a flop of another clock.
proc first_stage {inst} {
    if {[string match "*first_stage*" [$inst getName]]} { return 1 }
    set data [$inst findITerm D]
    if {$data eq "NULL"} { return 0 }
    set net [$data getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[is_sequential [$cell getMaster]]} {
            return [expr {[lindex [clock_source $cell] 0] ne [lindex [clock_source $inst] 0]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

# Chains from their scan inputs to their scan outputs
if {$level eq "pdwc"} {
    set first 32
} else {
    set first 0
}
set chains {}
set broken {}
set mixed {}
set ends {}
set kinds [dict create]
for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set sources {}
    set last NULL
    set seen [dict create]
    set end ""
    while {$end eq ""} {
        set targets [chain_targets $net 0]
        if {[llength $targets] != 1} {
            set end "[llength $targets] scan loads after $length flops ([join [lmap target $targets { [lindex $target 1] getName }] {, }])"
            break
        }
        lassign [lindex $targets 0] kind thing
        switch $kind {
            flop {
                if {[dict exists $seen $thing]} {
                    set end "a loop at [$thing getName]"
                    break
                }
                dict set seen $thing 1
                incr length
                set last $thing
                lappend sources [clock_source $thing]
                set out [$thing findITerm QN]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} { set out [$thing findITerm Q] }
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    set end "flop [$thing getName] drives nothing"
                    break
                }
                set net [$out getNet]
            }
            port {
                set end [$thing getName]
            }
            block {
                set end "[[$thing getInst] getName]/[[$thing getMTerm] getName]"
            }
        }
    }
    set sources [lsort -unique $sources]
    set clocks [lsort -unique [lmap source $sources { lindex $source 0 }]]
    lappend chains [list $chain $length $clocks]
    if {$end ne "scan_out\[$chain\]" || !$length} {
        lappend broken "chain $chain: $length flops to $end"
    }
    if {[llength $sources] == 1} {
        dict incr kinds [join [lindex $sources 0] { }]
    }
    if {[llength $sources] > 1 || "none" in $clocks} {
        lappend mixed "chain $chain on [join [lmap source $sources { join $source { } }] {, }]"
    }
    if {$last ne "NULL" && [first_stage $last]} {
        lappend ends "chain $chain ends on [$last getName]"
    }
}
set summary [lmap chain $chains { format "%d:%d" [lindex $chain 0] [lindex $chain 1] }]
report scan/chains [expr {[llength $chains] && ![llength $broken]}] \
    "$chain_count chains from scan_in to scan_out ([join $summary { }])[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"

# The rules below are judged only on whole chains
set traced [expr {[llength $chains] == $chain_count && ![llength $broken]}]
set untraced [expr {$traced ? "" : "; not judged, since a chain is broken"}]
report scan/clocks [expr {$traced && ![llength $mixed]}] \
    "each chain on one clock and one edge ([join [lmap {kind count} $kinds { format "%d on %s" $count $kind }] {, }])[expr {[llength $mixed] ? "; mixed: [join $mixed {; }]" : ""}]$untraced"
report scan/ends [expr {$traced && ![llength $ends]}] \
    "no chain ends on the first stage of a synchronizer[expr {[llength $ends] ? "; [join $ends {; }]" : ""}]$untraced"

# Balance of the level's chains, the apb_pclk chain apart
set lengths {}
set apart {}
foreach chain $chains {
    lassign $chain number length clocks
    if {[llength $clocks] == 1 && $clocks in $apart_clocks} {
        lappend apart "$number on $clocks ($length)"
    } else {
        lappend lengths $length
    }
}
set longest [tcl::mathfunc::max 0 {*}[lmap chain $chains { lindex $chain 1 }]]
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread   [expr {[tcl::mathfunc::max {*}$lengths] - $shortest}]
    report scan/balance [expr {$traced && $spread <= $chain_spread_max}] \
        "[llength $lengths] chains of $shortest to [expr {$shortest + $spread}] flops (at most $chain_spread_max apart)[expr {[llength $apart] ? ", apart: [join $apart {, }]" : ""}]; $longest shift cycles a pattern, [format %.1f [expr {$longest / $shift_mhz}]] us at [format %.0f $shift_mhz] MHz$untraced"
} else {
    report scan/balance 0 "no chain to balance"
}

set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master]} continue
    incr flops
    if {![string match "SDF*" [$master getName]]} { incr plain }
}
report scan/flops [expr {$flops && !$plain}] "$flops flops, $plain without a scan input"

# Slice chains at the top run from scan_in[8s+k] to slice s and back, with
# nothing but port buffers in between.
if {$level eq "pdwc"} {
    set wrong {}
    for {set slice 0} {$slice < 4} {incr slice} {
        set inst [$block findInst u_slice$slice]
        if {$inst eq "NULL"} continue
        for {set chain 0} {$chain < 8} {incr chain} {
            set top [expr {8 * $slice + $chain}]
            set port [$block findBTerm "scan_in\[$top\]"]
            set targets [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [chain_targets [$port getNet] 0]}]
            set pin [$inst findITerm "scan_in\[$chain\]"]
            if {[llength $targets] != 1 || [lindex $targets 0 1] ne $pin} {
                lappend wrong "scan_in\[$top\]"
            }
            set pin [$inst findITerm "scan_out\[$chain\]"]
            set targets [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? {} : [chain_targets [$pin getNet] 0]}]
            if {[llength $targets] != 1 || [lindex $targets 0 1] ne [$block findBTerm "scan_out\[$top\]"]} {
                lappend wrong "scan_out\[$top\]"
            }
        }
    }
    report scan/slices [expr {![llength $wrong]}] "32 slice chains wired from their ports to their slices and back [join [lrange $wrong 0 7] {, }]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
