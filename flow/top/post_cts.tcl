# ---------------------------------------------------------------------------
# post_cts.tcl    Slice trunks and registers balanced to the slices
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc at_um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A clock buffer at a place in microns, driven from a net, driving a new net
proc clock_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [at_um $x] [at_um $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {buffer} {
    [$buffer findITerm Y] getNet
}

# ===========================================================================
# Register tap
# ===========================================================================

# The register tree as built hangs on a tap beside the clock port, so that
# delay can be put ahead of it alone.
set slices {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend slices [$block findInst $name]
}
set centre_left  [expr {[[[lindex $slices 0] getBBox] xMax] / double($units)}]
set centre_right [expr {[[[lindex $slices 2] getBBox] xMin] / double($units)}]
set centre_mid   [expr {($centre_left + $centre_right) / 2.0}]
set core_mid     [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set trunk_row    [expr {[$core yMin] / double($units) + 0.54}]
set branch_inset 5.0

set clock_net [[$block findBTerm clk] getNet]
set tree_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_loads $iterm
    }
}
set tap [clock_buffer clock_register_tap $::env(CTS_TRUNK_BUFFER) [expr {$centre_mid + 2.0}] $trunk_row $clock_net]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect [output_net $tap]
}

# ===========================================================================
# Slice trunks
# ===========================================================================

# A root buffer at the clock port feeds two equal trunks along the south
# edge to the centre's west and east sides, up to the channel mouths, and
# from there one branch north and one south to the slice clock pins, which
# sit at the middle of each slice pin edge.
set trunk $::env(CTS_TRUNK_BUFFER)
set root      [clock_buffer clock_root $trunk $centre_mid $trunk_row $clock_net]
set west_foot [clock_buffer clock_trunk_west_foot $trunk [expr {$centre_left + $branch_inset}] $trunk_row [output_net $root]]
set east_foot [clock_buffer clock_trunk_east_foot $trunk [expr {$centre_right - $branch_inset}] $trunk_row [output_net $root]]
set west_head [clock_buffer clock_trunk_west_head $trunk [expr {$centre_left + $branch_inset}] $core_mid [output_net $west_foot]]
set east_head [clock_buffer clock_trunk_east_head $trunk [expr {$centre_right - $branch_inset - 1.0}] $core_mid [output_net $east_foot]]

foreach {name -} [join $::slice_clock_pins] {
    set head [expr {$name in {u_slice0 u_slice1} ? $west_head : $east_head}]
    [[$block findInst $name] findITerm clk] connect [output_net $head]
}

# The trunks keep their cells and wires through repair.
foreach buffer [list $tap $root $west_foot $east_foot $west_head $east_head] {
    $buffer setDoNotTouch 1
    if {$buffer ne $tap} {
        [output_net $buffer] setDoNotTouch 1
    }
}
$clock_net setDoNotTouch 1
utl::info FLW 955 "Clock trunks to the slices on [[output_net $west_head] getName] and [[output_net $east_head] getName]"

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Latencies
# ===========================================================================

# Insertion delay inside the slice: the clock tree path of its clock pin in
# the slow view, in the library's time unit.
proc slice_insertion {} {
    set lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *pdwc_slice*] 0]
    set text [read [set stream [open $lib]]]
    close $stream
    if {![regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit]} {
        utl::error FLW 961 "$lib: no time unit"
    }
    set at [string first max_clock_tree_path $text]
    if {$at < 0} {
        utl::error FLW 962 "$lib: no clock tree path on the clock pin"
    }
    if {![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} [string range $text $at end] -> value]} {
        utl::error FLW 963 "$lib: clock tree path without values"
    }
    expr {$unit eq "ns" ? $value * 1000.0 : $value}
}

# Latest arrival of the clock at a pin, at the slow corner, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
    set found {}
    foreach {- early late} [regexp -all -inline {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        lappend found $late
    }
    if {![llength $found]} {
        utl::error FLW 964 "no arrival of clk at $pin"
    }
    expr {[tcl::mathfunc::max {*}$found] * 1000.0 / [sta::time_sta_ui 1e-9]}
}

proc slice_latency {} {
    set arrivals [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} { clock_arrival $name/clk }]
    expr {[tcl::mathop::+ {*}$arrivals] / 4.0 + $::slice_insertion}
}

proc register_latency {} {
    expr {[mean_clock_arrival clk slow] * 1000.0 / [sta::time_sta_ui 1e-9]}
}

# Mean clock arrival at the slice's registers at the slow corner, from its
# clock pin, as the slice's views step measured it.  Early views from the
# clock tree stage have no such figure, and the view's clock tree path, the
# latest clock path in the slice, stands in with a warning.
proc slice_register_insertion {} {
    set file $::env(SLICE_VIEWS)/pdwc_slice_insertion.txt
    if {![file exists $file]} {
        utl::warn FLW 966 "$file is missing: the top is balanced to the view's latest clock path"
        return [slice_insertion]
    }
    set text [string trim [read [set stream [open $file]]]]
    close $stream
    if {![string is double -strict $text] || $text <= 0} {
        utl::error FLW 967 "$file: '$text' is not a positive time in ps"
    }
    return $text
}

# ===========================================================================
# Balance
# ===========================================================================

# The top's registers on slice paths must see the clock when the slice's own
# registers do.  Delay buffers go ahead of the register tap, or ahead of both
# trunk heads where the registers come later, until the two agree within a
# step.  The slices count with their registers' mean insertion delay: with
# the view's latest clock path in its place (410.8 ps against a mean of
# about 331 ps), the top's registers came out 58 to 119 ps after the
# slices' at SS (run R14, make clock-report).
set ::slice_insertion [slice_register_insertion]
set tolerance 15.0

proc delay_before {inst index} {
    set block  [ord::get_db_block]
    set input  [$inst findITerm A]
    set net    [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] "[$inst getName]_delay$index"]
    set out    [odb::dbNet_create $block "[$inst getName]_delay${index}_out"]
    $out setSigType CLOCK
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $input disconnect
    $input connect $out
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    $out setDoNotTouch 1
    $buffer setDoNotTouch 1
    lassign [$inst getLocation] x y
    $buffer setLocation [expr {$x - 2 * [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
}

for {set step 0} {$step < 48} {incr step} {
    set slices    [slice_latency]
    set registers [register_latency]
    set gap       [expr {$slices - $registers}]
    utl::info FLW 965 [format "Clock balance %d: slices %.1f ps (%.1f inside), registers %.1f ps" \
                           $step $slices $::slice_insertion $registers]
    if {abs($gap) <= $tolerance} {
        break
    }
    if {$gap > 0} {
        delay_before [$block findInst clock_register_tap] $step
    } else {
        delay_before [$block findInst clock_trunk_west_head] $step
        delay_before [$block findInst clock_trunk_east_head] $step
    }
    estimate_parasitics -placement
}

# ===========================================================================
# Scan order
# ===========================================================================

# The chains are put in the order of the tree's leaves before hold repair,
# so that few scan hops cross between clock nets.
source flow/common/scan_order.tcl

# ===========================================================================
# SRAM clocks, port budgets and repair
# ===========================================================================

source flow/common/post_cts.tcl
