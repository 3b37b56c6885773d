# ---------------------------------------------------------------------------
# grant_clock_eco.tcl    Clock buffers for the arbiter's grant registers
# ---------------------------------------------------------------------------

# Routed ECO of the layouts from commit 349bd38 to c6c7683, sourced then at
# the start of the top's routed ECO.  The layout of 1ac1712's RTL with the
# log index in the east region no longer needs it: with the buffers the
# grant registers of u_slice0, u_slice1 and u_slice3 clocked 45 to 49 ps
# after the earliest slice registers that they feed (run R23, first
# layout), against the limit of 42 ps.  The flow does not source it.

# Gives each register whose name matches a regular expression a clock buffer
# of its own between its leaf and its clock pin; returns the number of
# buffers
proc delay_register_clocks {pattern master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 974 "No cell $master_name for the clock delays."
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            utl::error FLW 975 "Register [$inst getName] has no clock net to delay."
        }
        set leaf [$clock_pin getNet]
        incr added
        set buffer [odb::dbInst_create $block $master clock_delay_$added]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_delay_net_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        utl::info FLW 976 "Clock of [$inst getName] delayed through clock_delay_$added on [$leaf getName]."
    }
    if {$added == 0} {
        utl::error FLW 977 "No register matches $pattern for a clock delay."
    }
    return $added
}

# The arbiter's grant registers clocked about 471 ps at the slow corner in
# the layout of 90b7905, against up to 516 ps at the line-out registers that
# their out_credit pins load: 45 ps of skew against the 42 ps that each side
# of a slice port may take (flow/common/flat.mk).  One buffer on the clock
# pin of each grant register moves it about 25 ps later, and the repair's
# routing takes the new nets.  u_slice2's registers clock 12 to 15 ps
# earlier than the other slices', so its grant register keeps its leaf: with
# a buffer its skew went to -46.1 ps.
global_route -start_incremental
delay_register_clocks {^u_arbiter\.out_credit\\?\[[013]\\?\]} $::env(CTS_DELAY_BUFFER)
detailed_placement
global_route -end_incremental
