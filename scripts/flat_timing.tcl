# ---------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with its slice netlists
# ---------------------------------------------------------------------------

# One mode and one corner a session.  Every failed item prints a FAIL line,
# and the session exits 1 at its end, so one run lists all of them.  The
# lines of the report also go to report.txt in the session's folder.

set started  [clock milliseconds]
set failures {}
set report   ""

proc say {text} {
    global report
    puts $text
    if {$report ne ""} {
        puts $report $text
        flush $report
    }
}

proc fail {item text} {
    global failures
    lappend failures $item
    say [format "FAIL  %-28s %s" $item $text]
}

proc pass {item text} {
    say [format "PASS  %-28s %s" $item $text]
}

# Wall time and peak memory of the session
proc usage {} {
    global started
    set peak ?
    if {![catch {open /proc/self/status} stream]} {
        regexp {VmHWM:\s+(\d+) kB} [read $stream] -> peak
        close $stream
        set peak [expr {$peak / 1024}]
    }
    format "%.0f s, peak %s MB" [expr {([clock milliseconds] - $started) / 1000.0}] $peak
}

proc finish {} {
    global failures mode corner script_name
    if {[llength $failures]} {
        say "$script_name FAIL $mode $corner ([usage]): [join [lsort -unique $failures] {, }]"
        exit 1
    }
    say "$script_name PASS $mode $corner ([usage])"
    exit 0
}

set script_name [expr {[info exists ::flat_caller] ? $::flat_caller : "FLAT TIMING"}]

# ===========================================================================
# Inputs
# ===========================================================================

set mode     ""
set corner   ""
set missing  {}
set required {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP_PARASITICS FLAT_SLICE_NETLIST
              FLAT_SLICE_SPEF FLAT_INSTANCES FLAT_WORK PLATFORM_DIR}
if {[info exists ::flat_required]} {
    lappend required {*}$::flat_required
}
foreach name $required {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail inputs "not set: $missing"
    finish
}

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set instances  $::env(FLAT_INSTANCES)
set parasitics $::env(FLAT_TOP_PARASITICS)
set work       $::env(FLAT_WORK)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 3}]

file mkdir $work
set report [open $work/report.txt w]

say "$script_name of pdwc, mode $mode, corner $corner"

if {$corner ni {slow fast}} {
    fail inputs "corner $corner is neither slow nor fast"
    finish
}

# The routed top reads its extracted SPEF.  Before it is routed, the top's
# wires are estimated from its global routes in this session, which the
# report states on every run.
set files [list $::env(FLAT_SDC) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
                {*}$::env(FLAT_LIBS) $::env(PLATFORM_DIR)/setRC.tcl $::env(PLATFORM_DIR)/rcx_patterns.rules]
switch -- $parasitics {
    extracted {
        foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
            if {![info exists ::env($name)]} {
                fail inputs "$name not set for extracted parasitics of the top"
                finish
            }
        }
        lappend files $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
    }
    global_route {
        foreach name {FLAT_TOP_DB FLAT_SLICE_LEFS} {
            if {![info exists ::env($name)]} {
                fail inputs "$name not set for global route parasitics of the top"
                finish
            }
        }
        lappend files $::env(FLAT_TOP_DB) {*}$::env(FLAT_SLICE_LEFS)
    }
    default {
        fail inputs "FLAT_TOP_PARASITICS is $parasitics, not extracted or global_route"
        finish
    }
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        fail inputs "missing or empty $file"
    }
}
if {[llength $failures]} {
    finish
}

# ===========================================================================
# Libraries and netlists
# ===========================================================================

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

if {$parasitics eq "global_route"} {
    read_db $::env(FLAT_TOP_DB)

    # Netlist of the same database, without fill, decap and tap cells
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    set top_netlist $work/pdwc_global_route.v
    write_verilog -remove_cells $physical $top_netlist

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set top_spef $work/pdwc_global_route.spef
    estimate_parasitics -global_routing -spef_file $top_spef

    # The top's database holds no views of the slice's own macros
    foreach lef $::env(FLAT_SLICE_LEFS) {
        read_lef $lef
    }
    set top_source "estimated from the global routes of $::env(FLAT_TOP_DB), not extracted"
} else {
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set top_spef    $::env(FLAT_TOP_SPEF)
    set top_source  "extracted, $top_spef"
}

read_verilog $top_netlist
read_verilog $::env(FLAT_SLICE_NETLIST)
# Without LEF, a cell missing from every Liberty file would become an empty
# box, so the link must refuse it.
if {[link_design -hier -no_black_boxes pdwc] != 1} {
    fail link "pdwc did not link, a cell is in no Liberty file"
    finish
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
    fail units "session time unit is [sta::unit_scale time] s, not 1 ps"
    finish
}

# The link gives each copy of the slice a module of its own, named after the
# instance (pdwc_slice_u_slice1)
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1
        || ![string match pdwc_slice* [get_property $cell ref_name]]
        || ![llength [get_cells -quiet $instance/*]]} {
        fail link "$instance is not a linked instance of the slice netlist"
    }
}
if {[llength $failures]} {
    finish
}

# ===========================================================================
# Parasitics
# ===========================================================================

if {[catch {read_spef $top_spef} message]} {
    fail parasitics "$top_spef not read: $message"
}
foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_SLICE_SPEF)} message]} {
        fail parasitics "$::env(FLAT_SLICE_SPEF) not read for $instance: $message"
    }
}
if {[llength $failures]} {
    finish
}

say [format "PARASITICS  %-10s %s" pdwc $top_source]
say [format "PARASITICS  %-10s extracted, %s" [join $instances ,] $::env(FLAT_SLICE_SPEF)]

# Drivers without load, such as unused inputs and open carry outputs, need
# no parasitics.  Every other driver must have them.
set listing $work/annotation.txt
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set section ""
set counts  {}
set loaded  {}
foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set counts $kind $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded "$name ($section)"
        }
    } else {
        fail parasitics "unparsed line of the annotation report: $line"
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    fail parasitics "annotation report without its counts"
} elseif {[llength $loaded]} {
    fail parasitics "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
} else {
    pass parasitics "every loaded driver annotated ([dict get $counts unannotated] unloaded left out)"
}

# ===========================================================================
# Constraints
# ===========================================================================

# The port budgets count from the register nearest the mean clock arrival.
# The top's own sign-off reads the slices as macros, so that mean covers the
# top's registers alone.  Once the constraints have sourced the sign-off
# helper, its list of tree sinks is narrowed to the top's registers, so that
# the flat run counts the budgets from the same reference.
proc narrow_sinks {command code result operation} {
    if {![string match "*signoff/sdc.tcl*" $command] || [info commands ::clock_arrival::sinks] eq ""} {
        return
    }
    catch {rename ::clock_arrival::sinks_of_both_levels {}}
    rename ::clock_arrival::sinks ::clock_arrival::sinks_of_both_levels
    proc ::clock_arrival::sinks {clock} {
        set found {}
        dict for {corner pins} [::clock_arrival::sinks_of_both_levels $clock] {
            dict for {pin time} $pins {
                if {![string match "u_slice*" [get_full_name $pin]]} {
                    dict set found $corner $pin $time
                }
            }
        }
        return $found
    }
}
trace add execution source leave narrow_sinks

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution source leave narrow_sinks
if {[info commands ::clock_arrival::sinks_of_both_levels] eq ""} {
    fail ports "the constraints did not source the sign-off helper for the port budgets"
}

# The slice's own constraints derate its register files, which have only a
# typical view, by 10%.  The top's constraints cannot name them, since the
# top alone never reads their Liberty.
set slice_macros [get_lib_cells -quiet {*/fakeregfile_*}]
if {![llength $slice_macros]} {
    fail inputs "no Liberty of the slice's register files"
    finish
}
set_timing_derate -early 0.90 -cell_delay $slice_macros
set_timing_derate -late  1.10 -cell_delay $slice_macros

set reference [expr {[llength [get_clocks -quiet clk]] ? [lindex [at_mean_arrival clk] end] : ""}]
if {$reference ne "" && [llength [get_pins -quiet $reference]]} {
    set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2.0}]
    say [format "NOTE  %-28s clk budgets count from %s at %.1f ps, the mean of the top's registers" \
             ports [get_full_name $reference] $arrival]
} else {
    fail ports "no reference register for the port budgets of clk"
}

if {[info exists ::flat_load_only]} {
    return
}

# ===========================================================================
# Endpoints
# ===========================================================================

# An open register input, or an untimed register pin inside a slice, is a
# part of the netlist that this run does not time.  Slice pins reached from
# the top's ports alone (the first scan flops in func, behind the false path
# from scan_in), other untimed pins of the top, such as those of the reset
# synchronizers, and its ports are the top's own sign-off's concern and are
# only counted.
set listing $work/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $listing
set stream [open $listing]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set kind   ""
set found  {open {} slice {} fed {} top {} port {}}
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
        continue
    }
    if {$kind eq "" || ![regexp {^  (\S+)$} $line -> name]} {
        fail endpoints "unparsed line of check_setup: $line"
        continue
    }
    if {[string first / $name] < 0} {
        dict lappend found port $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail endpoints "check_setup names $name, which is no pin"
    } elseif {![llength [get_nets -quiet -of_objects $pin]]} {
        dict lappend found open $name
    } elseif {[lindex [split $name /] 0] in $instances} {
        set starts [expr {$kind eq "unconstrained endpoints"
                          ? [sta::get_fanin -to $pin -flat -startpoints_only -trace_arcs all] : {}}]
        if {[llength $starts] && ![llength [lsearch -all -exact [lmap start $starts {get_property $start is_port}] 0]]} {
            dict lappend found fed $name
        } else {
            dict lappend found slice "$name ($kind)"
        }
    } else {
        dict lappend found top $name
    }
}
set open  [dict get $found open]
set slice [dict get $found slice]
if {[llength $open]} {
    fail endpoints "[llength $open] register inputs on no net, first [lindex $open 0]"
}
if {[llength $slice]} {
    fail endpoints "[llength $slice] untimed register pins in the slices, first [lindex $slice 0]"
}
if {![llength $open] && ![llength $slice]} {
    pass endpoints "no open register input and no untimed register pin in the slices"
}
say [format "NOTE  %-28s %d register pins and %d ports of the top untimed, left to its own sign-off" \
         endpoints [llength [dict get $found top]] [llength [dict get $found port]]]
if {[llength [dict get $found fed]]} {
    say [format "NOTE  %-28s %d register pins in the slices untimed, reached from the top's ports alone" \
             endpoints [llength [dict get $found fed]]]
}

# ===========================================================================
# Worst slack
# ===========================================================================

# Setup is judged at the slow corner, hold at both
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]

proc path_delay {check} {
    expr {$check eq "setup" ? "max" : "min"}
}

proc by_slack {a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

proc path_line {end} {
    format "%8.1f ps  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

foreach check $checks {
    set ends [find_timing_paths -path_delay [path_delay $check] -group_path_count 1]
    set item "slack/$check/$mode/$corner"
    if {![llength $ends]} {
        fail $item "no timed path"
        continue
    }
    set worst [lindex [lsort -command by_slack $ends] 0]
    if {[get_property $worst slack] < 0} {
        fail $item [path_line $worst]
    } else {
        pass $item [path_line $worst]
    }
}

# ===========================================================================
# Slice boundaries
# ===========================================================================

# One path to each endpoint through the slice's input pins (into the slice)
# or its output pins (out of it), the clock pin left out.  Each instance
# gets its worst slack, and the worst paths over all four are listed.
set limit 200000

foreach check $checks {
    say ""
    say "Slice boundaries, $check, mode $mode, corner $corner (ps)"
    say [format "  %-10s %-8s %9s %9s" instance direction endpoints "worst"]
    set all     {}
    set results {}
    foreach instance $instances {
        set inputs  [get_pins $instance/* -filter "direction == input"]
        set inputs  [lsearch -all -inline -not -exact $inputs [get_pins $instance/clk]]
        set outputs [get_pins $instance/* -filter "direction == output"]
        foreach direction {into out_of} pins [list $inputs $outputs] {
            set item "boundary/$check/$instance/$direction"
            set ends [find_timing_paths -through $pins -path_delay [path_delay $check] \
                          -group_path_count $limit -endpoint_path_count 1]
            if {[llength $ends] >= $limit} {
                lappend results $item "more than $limit endpoints, so some were not seen"
                continue
            }
            if {![llength $ends]} {
                lappend results $item "no timed path"
                continue
            }
            set ends  [lsort -command by_slack $ends]
            set slack [get_property [lindex $ends 0] slack]
            say [format "  %-10s %-8s %9d %9.1f" $instance [string map {_ " "} $direction] [llength $ends] $slack]
            if {$slack < 0} {
                lappend results $item [format "%.1f ps" $slack]
            }
            lappend all {*}[lrange $ends 0 [expr {$path_count - 1}]]
        }
    }
    say "Worst $path_count boundary paths, $check"
    foreach end [lrange [lsort -command by_slack $all] 0 [expr {$path_count - 1}]] {
        say "  [path_line $end]"
    }
    foreach {item text} $results {
        fail $item $text
    }
}
say ""

finish
