# ---------------------------------------------------------------------------
# pdn.tcl    Power grid of the top level
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Rails and M5/M6 straps feed the centre's cells. M7 runs over the whole die
# and joins the slices' M6 supply pins. M8 and M9 carry power only and take
# it from the bumps, whose points lie on the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M7 straps lie symmetric about the die's centre line, so that every
# slice, mirrored or not, sees them at the same places over its own M6
# straps.  A strap's offset counts from the core's west edge to its centre.
# The slices' pin edges lie a whole number of strap steps from the centre
# line, so a ground strap would lie on each.  Those two are left out: on the
# edge they took the tracks and vias by which the router reaches the slices'
# M6 pins (533 router violations against 5, CI runs of 8621170 and 6cc89af).
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $units}]
set m7_offset [expr {fmod($middle - [[$block getCoreArea] xMin] / double($units), 5.4)}]
if {$m7_offset < 0.544} {
    set m7_offset [expr {$m7_offset + 5.4}]
}

# Runs of M7 straps of one net, as offset and count, that leave out any
# strap within 1 um of a slice's pin edge
set ::core_left  [expr {[[$block getCoreArea] xMin] / double($units)}]
set ::core_right [expr {[[$block getCoreArea] xMax] / double($units)}]
set ::pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pdwc_slice"} continue
    set box [$inst getBBox]
    set left  [expr {[$box xMin] / double($units)}]
    set right [expr {[$box xMax] / double($units)}]
    lappend ::pin_edges [expr {abs($left - $middle) < abs($right - $middle) ? $left : $right}]
}
proc m7_runs {first} {
    set runs {}
    set start ""
    set count 0
    for {set x [expr {$::core_left + $first}]} {$x + 0.272 < $::core_right} {set x [expr {$x + 10.8}]} {
        set clear 1
        foreach edge $::pin_edges {
            if {abs($x - $edge) < 1.0} {
                set clear 0
            }
        }
        if {$clear} {
            if {$start eq ""} {
                set start [expr {$x - $::core_left}]
            }
            incr count
        } elseif {$count} {
            lappend runs $start $count
            set start ""
            set count 0
        }
    }
    if {$count} {
        lappend runs $start $count
    }
    return $runs
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
foreach {net first} [list VSS $m7_offset VDD [expr {$m7_offset + 5.4}]] {
    foreach {start count} [m7_runs $first] {
        add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset $start \
            -number_of_straps $count -nets $net -extend_to_boundary
    }
}
# M8 and M9 carry the slices' 835 mW from the bumps, so their straps are as
# wide as the deck allows (2 um), 1.2 um apart.
add_pdn_stripe -grid core -layer M8 -width 2.0   -pitch 6.4  -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0   -pitch 6.4  -offset 1.2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the V6 and V8 spacing rules, which
# the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# The slices' supply pins are their M6 straps, which M7 straps cross.  No
# signal of the top runs on M7 over a slice but for short ways into pins at
# its edges (1,281 of the 241,317 um of M7 wire in run R17a).
# So each slice's own grid draws its M7 straps twice as dense as the core
# grid, every 2.7 um, and pdngen leaves the core grid's M7 off the slices.
# Over a slice the nets run, from the die's centre line out: power at 0,
# ground at 2.7 and 5.4, power at 8.1 and 10.8, and so on, so the core
# grid's straps keep their places and nets, and the straps lie symmetric
# about the centre line: every slice, mirrored or not, sees them at the same
# places.  They keep TOP_SLICE_STRAP_MARGIN_UM clear of the slice's edges.
# The ground strap that would lie on the pin edge is missing, so a ground
# strap of its own lies TOP_EDGE_STRAP_UM inside that edge.  With the core
# grid's straps alone, and the one inside the pin edge, the drop stand-in
# read 1.52% on VSS (make top-ir on run R17a).  The slices'
# supply points follow these straps (flow/slice/supply_points.py).
set margin $::env(TOP_SLICE_STRAP_MARGIN_UM)
set inset  $::env(TOP_EDGE_STRAP_UM)
foreach side {west east} {
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pdwc_slice"} continue
        set box [$inst getBBox]
        if {([$box xMax] / double($units) < $middle) == ($side eq "west")} {
            lappend instances [$inst getName]
            set left  [expr {[$box xMin] / double($units)}]
            set right [expr {[$box xMax] / double($units)}]
        }
    }
    define_pdn_grid -name slices_$side -voltage_domains CORE -macro -instances $instances -halo {0 0 0 0}
    # Straps at 2.7 um * n from the centre line: power where n mod 4 is 0
    # or 3, ground where it is 1 or 2
    foreach {net phase} {VDD 0 VSS 1 VSS 2 VDD 3} {
        set places {}
        for {set n $phase} {$n * 2.7 < $middle} {incr n 4} {
            set distance [expr {$n * 2.7}]
            set x [expr {$side eq "west" ? $middle - $distance : $middle + $distance}]
            if {$x >= $left + $margin && $x <= $right - $margin} {
                lappend places $x
            }
        }
        set places [lsort -real $places]
        add_pdn_stripe -grid slices_$side -layer M7 -width 0.544 -pitch 10.8 \
            -offset [expr {[lindex $places 0] - $left}] -number_of_straps [llength $places] -nets $net
    }
    set edge [expr {$side eq "west" ? $right - $inset : $left + $inset}]
    add_pdn_stripe -grid slices_$side -layer M7 -width 0.544 -pitch 10.8 \
        -offset [expr {$edge - $left}] -number_of_straps 1 -nets VSS
    add_pdn_connect -grid slices_$side -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid slices_$side -layers {M7 M8}
}

# ---------------------------------------------------------------------------
# Log index column
# ---------------------------------------------------------------------------

# Every east to west signal crosses the index column on M6, the only
# horizontal layer over the macros, so the core grid's M6 straps are left
# off the column and its own grid holds narrow M6 straps at three times the
# pitch. They take 9 of every 253 M6 tracks there instead of 40, and keep
# the core M5 straps that feed the macros' M4 pins within 8.1 um of a way
# up to M7. Without any M6 there the M5 straps alone would carry each
# macro's 3 mW for up to 83 um, about 80 mV by their sheet resistance.
set index_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend index_macros [$inst getName]
    }
}
define_pdn_grid -name index -voltage_domains CORE -macro -instances $index_macros -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid index -layer M6 -width 0.16 -spacing 0.096 -pitch 16.2 -offset 2.0
add_pdn_connect -grid index -layers {M4 M5}
add_pdn_connect -grid index -layers {M5 M6}
add_pdn_connect -grid index -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Staging SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' supply pins run on M4 under the core grid's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
