# ---------------------------------------------------------------------------
# top_ir.tcl    Static drop of the top's own cells and macros
# ---------------------------------------------------------------------------

# The drop solvers take a hardened block's whole current at one node, so a
# slice reads as a point load of 0.3 A, whose current also leaks into the
# rails of the nearest channel.  The judged run therefore gives the slices
# no power and measures the top's own cells and macros.  A second run gives
# each slice the power of its own sign-off run and is only reported.

set net     $::env(IR_NET)
set volts   $::env(IR_VOLTS)
set limit   $::env(IR_LIMIT_PCT)
set work    $::env(IR_WORK)
set report  $work/$net[expr {$::env(IR_SLICE_MW) == 0 ? {} : {_slices}}].txt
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

foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)

# Resistance of the power-only layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set slices 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pdwc_slice"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SLICE_MW) / 1000.0}]
        incr slices
    }
}
if {$slices != 4} {
    say "FAIL  inputs   $slices slices found, 4 expected"
    finish 1
}

set judged [expr {$::env(IR_SLICE_MW) == 0}]
set tag    [expr {$judged ? "" : "_slices"}]

set_pdnsim_net_voltage -net $net -voltage $volts
set csv $work/$net$tag.voltage.csv
file delete $csv
analyze_power_grid -net $net -vsrc $::env(IR_SOURCES) -voltage_file $csv
if {![file exists $csv]} {
    say "FAIL  inputs   the drop analysis of $net wrote no voltages"
    finish 1
}

# Worst node of the top's own cells and macros, and of the slices' loads
set handle [open $csv]
gets $handle header
set own_worst 0.0
set own_at ""
set slice_worst 0.0
set count 0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
        say "FAIL  inputs   unparsed line in $csv: $line"
        finish 1
    }
    set drop [expr {$net eq "VSS" ? $voltage : $volts - $voltage}]
    if {[string match "u_slice?" $name]} {
        set slice_worst [expr {max($slice_worst, $drop)}]
    } elseif {$drop > $own_worst} {
        set own_worst $drop
        set own_at "$name ($x, $y)"
    }
    incr count
}
close $handle
if {$count == 0} {
    say "FAIL  inputs   no node in $csv"
    finish 1
}

set own_pct   [expr {100.0 * $own_worst / $volts}]
set slice_pct [expr {100.0 * $slice_worst / $volts}]
if {!$judged} {
    say [format "NOTE  %s      with the slices as point loads of %s mW: top cells %.2f %% at %s, slice nodes %.2f %%, not judged" \
             $net $::env(IR_SLICE_MW) $own_pct $own_at $slice_pct]
    finish 0
}
if {$own_pct <= $limit} {
    say [format "PASS  %s      %.2f %% (%.1f mV) at %s, at most %.2f %%" $net $own_pct [expr {1000 * $own_worst}] $own_at $limit]
    finish 0
}
say [format "FAIL  %s      %.2f %% (%.1f mV) at %s, at most %.2f %%" $net $own_pct [expr {1000 * $own_worst}] $own_at $limit]
finish 1
