# ---------------------------------------------------------------------------
# macros.tcl    Slice macro placement
# ---------------------------------------------------------------------------

# The pin edge is east.  West of the control region stand nine columns of
# line macros, each with its P macro at the north edge above its Q macro at
# the south edge.  From east to west: lanes 0 to 3, the check-byte column,
# lanes 4 to 7.  The Q macro of a column stands half a column east of its P
# macro, and the lane logic lies between the two, where the P macro's pins
# face east and the Q macro's pins face west.  The tag macros stand in the
# control region near the pin edge, at the north and south edges, with their
# pins facing west into the control logic.
#
# The Q macros are offset because the buses of the far lanes cross the near
# columns: with P straight above Q a column left room for about 1,100 of the
# 2,000 wires that cross it, and with one macro at any x there are 48 um of
# free height everywhere.  The macros cannot lie on their side, since their
# M4 pins would then lie along a horizontal edge with no access.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro found by its master and the wrapper instance around it
proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$wrapper\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 951 "[llength $found] instances of $master in $wrapper"
  }
  return [lindex $found 0]
}

# Macro upright at the north or south edge of the core, left edge at x
proc place_on_edge {inst x edge orientation} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set core       [$block getCoreArea]
  set height     [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set site_width 0.054
  set row_height 0.270
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  if {$edge eq "north"} {
    set y [expr {[$core yMax] / double($dbu) - $height}]
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  } else {
    set y [expr {[$core yMin] / double($dbu)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ===========================================================================
# Line macro columns
# ===========================================================================

set columns {
  u_line_p7      u_line_q7
  u_line_p6      u_line_q6
  u_line_p5      u_line_q5
  u_line_p4      u_line_q4
  u_line_check_p u_line_check_q
  u_line_p3      u_line_q3
  u_line_p2      u_line_q2
  u_line_p1      u_line_q1
  u_line_p0      u_line_q0
}

set line_width   [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set control_left [expr {$core_right - $::env(SLICE_CONTROL_WIDTH)}]
set column_pitch [expr {($control_left - $core_left) / 9.0}]

set column 0
foreach {p_wrapper q_wrapper} $columns {
  set x [expr {$core_left + $column * $column_pitch}]
  place_on_edge [find_macro fakeregfile_128x64 $p_wrapper] $x north MY
  set x [expr {$x + $column_pitch / 2.0}]
  place_on_edge [find_macro fakeregfile_128x64 $q_wrapper] $x south R0
  incr column
}

# ===========================================================================
# Tag macros
# ===========================================================================

set tag_width [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / double($dbu)}]
set x [expr {$core_right - $::env(SLICE_TAG_OFFSET) - $tag_width}]
place_on_edge [find_macro fakeregfile_32x46 u_tag0] $x north R0
place_on_edge [find_macro fakeregfile_32x46 u_tag1] $x south R0

utl::info FLW 952 [format "Line macro columns at a pitch of %.2f um" $column_pitch]
