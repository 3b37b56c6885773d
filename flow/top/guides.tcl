# ---------------------------------------------------------------------------
# guides.tcl    Side regions of the datapath halves for placement
# ---------------------------------------------------------------------------

# The low half of every datapath word (u_west_*) is placed west of the log
# index column and the high half (u_east_*) east of it, with the control
# on the west.  The regions hold only during global placement and are
# taken off after it (guides_release.tcl), so that legalization, the clock
# tree and repair may put cells anywhere.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The log index logic goes east, where the datapath leaves room. Its 128
# record slots are about 15,000 cells, and unguided they took the west half
# in front of the low staging macros, where global routing overflowed.
set side_patterns {
    west {u_west_*}
    east {u_east_* u_index.*}
}

set control_patterns {u_reset.* u_bridge.* u_config.* u_pairing.* u_merge.* u_dispatch.* u_arbiter.*
                      u_appender.*}

proc name_side {name} {
    foreach {side patterns} $::guide_side_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    foreach pattern $::guide_control_patterns {
        if {[string match $pattern $name]} {
            return west
        }
    }
    return ""
}
set ::guide_side_patterns    $side_patterns
set ::guide_control_patterns $control_patterns

# ---------------------------------------------------------------------------
# Sides of the named cells
# ---------------------------------------------------------------------------

set cells {}
set seeds {}
array set side {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
    }
    lappend cells $inst
    set found [name_side [$inst getName]]
    if {$found ne ""} {
        set side($inst) $found
        lappend seeds $inst
    }
}

set seed_sides [lmap inst $seeds {set side($inst)}]
set named_west [llength [lsearch -all $seed_sides west]]
set named_east [llength [lsearch -all $seed_sides east]]
if {$named_east == 0} {
    utl::info FLW 971 "No u_east_* cells, so no side regions"
    return
}

# ---------------------------------------------------------------------------
# Sides of the unnamed logic
# ---------------------------------------------------------------------------

# Logic between registers carries no instance name, so each cell takes the
# side that most of its neighbours already have, in waves out from the named
# cells.  Nets of more than 16 pins (selects, enables, resets) are not
# followed, so that shared control does not pull a side across.
set max_pins 16
set frontier $seeds
set wave 0
while {[llength $frontier] > 0} {
    array unset votes
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] > $max_pins} {
                continue
            }
            foreach pin $pins {
                set other [$pin getInst]
                if {[info exists side($other)]} {
                    continue
                }
                if {[info exists votes($other)]} {
                    dict incr votes($other) $side($inst)
                } else {
                    set votes($other) [dict create $side($inst) 1]
                }
            }
        }
    }
    set frontier {}
    foreach inst [array names votes] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
            continue
        }
        set best  ""
        set count 0
        dict for {name number} $votes($inst) {
            if {$number > $count} {
                set best  $name
                set count $number
            }
        }
        set side($inst) $best
        lappend frontier $inst
    }
    incr wave
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Each side of the centre runs from the slices' pin edges to the index
# column's halo.  Upright strips of 2.16 um in every 10.8 um stay out of the
# regions, for the port buffers and the buffers of timing-driven placement,
# which belong to no region.  They also keep the routing demand lower
# there: with strips of 0.54 um global routing overflowed more.
set slice_west_edge {}
set slice_east_edge {}
set column_left  1e30
set column_right -1e30
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq "pdwc_slice"} {
        if {[$inst getOrient] in {R0 MX}} {
            lappend slice_west_edge [$box xMax]
        } else {
            lappend slice_east_edge [$box xMin]
        }
    } elseif {$master eq "fakeram7_2048x39"} {
        set column_left  [expr {min($column_left, [$box xMin])}]
        set column_right [expr {max($column_right, [$box xMax])}]
    }
}
set centre_left  [tcl::mathfunc::max {*}$slice_west_edge]
set centre_right [tcl::mathfunc::min {*}$slice_east_edge]
set halo         [expr {round(2.0 * $units)}]
set pitch        [expr {round(10.8 * $units)}]
set opening      [expr {round(2.16 * $units)}]

proc side_region {name left right} {
    upvar block block core core pitch pitch opening opening
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    for {set x $left} {$x < $right} {incr x $pitch} {
        set end [expr {min($x + $pitch - $opening, $right)}]
        if {$end > $x} {
            odb::dbBox_create $region $x [$core yMin] $end [$core yMax]
        }
    }
    return [odb::dbGroup_create $region $name]
}

set groups(west) [side_region side_west $centre_left [expr {$column_left - $halo}]]
set groups(east) [side_region side_east [expr {$column_right + $halo}] $centre_right]

array set members {west 0 east 0}
array set area    {west 0.0 east 0.0}
foreach inst $cells {
    if {![info exists side($inst)] || $side($inst) eq ""} {
        continue
    }
    $groups($side($inst)) addInst $inst
    incr members($side($inst))
    set master [$inst getMaster]
    set area($side($inst)) [expr {$area($side($inst)) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

utl::info FLW 972 [format "Side regions after %d waves: west %d cells (%d named, %.0f um2), east %d cells (%d named, %.0f um2), %d cells free" \
                      $wave $members(west) $named_west $area(west) $members(east) $named_east $area(east) \
                      [expr {[llength $cells] - $members(west) - $members(east)}]]
