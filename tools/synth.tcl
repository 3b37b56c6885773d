# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the slow corner
# ---------------------------------------------------------------------------
# Called as: gatesyn tools/synth.tcl key=value ..  (see tools/tools.mk)

foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set arg($key) $value
}

set top $arg(top)
set out $arg(out)
file mkdir $out

set_thread_count $arg(threads)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The kit's libraries come first since the first one sets the units (ps, fF).
read_liberty {*}$arg(libs)
read_liberty {*}$arg(macro_libs)
read_lef {*}$arg(lefs)
set_dont_use $arg(dont_use)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers keep their names and polarity so that the layout can be proved
# against the RTL register by register.  These settings must come before the
# design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$arg(rtl)

# Kept modules give their gates names under the instance path, which the
# layout's placement guides go by.
set keep [expr {[info exists arg(keep)] ? $arg(keep) : ""}]
if {[llength $keep]} {
  set_keep_hierarchy {*}$keep
}
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                 > $out/results.txt
report_cell_usage -flat        > $out/cells.txt
report_estimate -path_count 4  > $out/estimate.txt
report_checks -path_count 50   > $out/paths.txt
report_check_types -violators  > $out/electrical.txt
report_memories                > $out/memories.txt
report_self_check              > $out/self_check.txt

write_register_record $out/registers.tsv
if {[llength $keep]} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
