# ---------------------------------------------------------------------------
# clock_leaves.tcl    Clock leaves whose far registers see a slow edge
# ---------------------------------------------------------------------------

# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner.  In run R16 it found 17 pins over it, up to 78.4 ps, on gated
# leaves of the log appender: each a BUFx8 or BUFx12f with 12 to 14
# registers, whose wire of about 84 um went round the crowded rows beside
# the index column, so that the slew grew from 31 ps at the buffer to 78 ps
# at the far pin.  The tree builder estimates each leaf's wire on M5 and
# can't see such a detour; the global routes do.  On R16's layout the
# global routes' estimate read the two worst leaves at 77 ps at the slow
# corner, and the routed layout at 92 ps; every clock pin had more slew at
# the slow corner than at the typical one (1.10 to 1.50 times).
#
# split_slow_clock_leaves, after the repair on the global routes, splits
# each leaf whose worst register clock pin is over the limit at the slow
# corner: a copy of its buffer, fed from the same net and standing beside
# it, takes the half of the registers that lies farther from the buffer,
# so each half has about half the wire and half the load.  The feeding
# net, often a clock gate's net with a non-default rule, only gains a short
# branch.  report_slow_clock_leaves lists the leaves over a limit.

set ::clock_leaf_splits 0

# Leaves over the limit, as {net slew_ps}, by the worst slew at the clock
# pins of their registers at the slow corner
proc slow_clock_leaves {limit} {
    set block [ord::get_db_block]
    set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
    set worst [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [expr {[get_property $pin slew_max] * $ps}]
        set name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
            dict set worst $name $slew
        }
    }
    set leaves {}
    dict for {name slew} $worst {
        if {$slew > $limit} {
            lappend leaves [list $name $slew]
        }
    }
    return $leaves
}

proc report_slow_clock_leaves {label limit} {
    set leaves [slow_clock_leaves $limit]
    utl::info FLW 962 [format "%s: %d clock leaves over %.0f ps at their registers at the slow corner." \
                           $label [llength $leaves] $limit]
    foreach leaf $leaves {
        utl::info FLW 963 [format "  %s %.1f ps" {*}$leaf]
    }
    return $leaves
}

# Splits one leaf; returns 0 where its driver is no buffer
proc split_clock_leaf {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 960 "Clock net $net_name of the timer is not in the database."
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        utl::warn FLW 965 "Clock leaf $net_name has no buffer to copy, and stays."
        return 0
    }
    set feed [[$driver findITerm A] getNet]
    lassign [$driver getLocation] bx by

    # The half of the registers farther from the buffer, along the leaf's
    # longer side
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach iterm $sinks x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low  [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    set own  [expr {$wide ? $bx : $by}]
    set far  [expr {abs($own - [lindex $low 0 0]) > abs($own - [lindex $high end 0]) ? $low : $high}]

    incr ::clock_leaf_splits
    set name [$driver getName]_split$::clock_leaf_splits
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    if {$copy eq "NULL"} {
        utl::error FLW 967 "No copy $name of the clock buffer could be made."
    }
    $copy setLocation $bx $by
    $copy setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${net_name}_split$::clock_leaf_splits]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $new_net
    foreach item $far {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $new_net
    }
    utl::info FLW 961 "Clock leaf $net_name: [llength $far] of its [llength $sinks] registers go to $name."
    return 1
}

# Splits the leaves over the limit, each pass in a window of incremental
# global routing of its own, so that the second pass sees the new halves on
# their own routes.  On R16's layout the first pass split 51 leaves and left
# two just over the limit.
proc split_slow_clock_leaves {limit} {
    set split 0
    foreach pass {1 2} {
        global_route -start_incremental
        estimate_parasitics -global_routing
        foreach leaf [report_slow_clock_leaves "Pass $pass of the split" $limit] {
            incr split [split_clock_leaf [lindex $leaf 0]]
        }
        detailed_placement
        global_route -end_incremental
    }
    utl::info FLW 964 "Clock leaves split: $split"
    return $split
}

# Gives the clock buffers that a clock gate drives a larger master; returns
# the number of buffers changed
proc upsize_gate_clock_buffers {pattern master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 978 "No cell $master_name for the gate clock buffers."
    }
    set changed 0
    set gates   0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        incr gates
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            utl::error FLW 979 "Clock gate [$inst getName] drives no net."
        }
        foreach iterm [$gated getITerms] {
            set buffer [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]
                || [[$buffer getMaster] getName] eq $master_name} {
                continue
            }
            utl::info FLW 980 "Clock buffer [$buffer getName] below [$inst getName]: [[$buffer getMaster] getName] to $master_name."
            $buffer swapMaster $master
            incr changed
        }
    }
    if {$gates == 0} {
        utl::error FLW 981 "No clock gate matches $pattern."
    }
    return $changed
}
