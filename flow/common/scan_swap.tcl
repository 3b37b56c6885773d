# ---------------------------------------------------------------------------
# scan_swap.tcl    Scan flops in place of plain flops
# ---------------------------------------------------------------------------

# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold
# voltage, with its scan enable on the scan_en port.  The scan input stays
# open until the chains are stitched after the first global placement.
# Instances named in SCAN_EXCLUDE (glob patterns) keep their plain flop.

set block    [ord::get_db_block]
set db       [ord::get_db]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en drives no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # The scan flop has two pins more, so it replaces the flop under its name
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 903 "Scan flops: $swapped swapped, $kept left plain"
