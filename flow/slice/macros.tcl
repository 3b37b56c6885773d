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

# Distance from the pin edge of a macro with its left edge at x out to the
# nearest M5 track, in database units.  Pins are on the left edge in R0.
proc track_gap {x master orientation origin pitch} {
  if {$orientation in {R0 MX}} {
    return [expr {($x - $origin) % $pitch}]
  }
  return [expr {($origin - $x - [$master getWidth]) % $pitch}]
}

# Macro upright at the north or south edge of the core, left edge near x.
# The pins are 24 nm squares on M4 at one edge, with the macro's M4 supply
# bars 24 nm inside them.  The macro moves along the sites until the nearest
# M5 track outside its pin edge lies 18 nm from it, so that an access via on
# that track overlaps the pins and the next track inward misses them.  A track
# on the inner edge of the pins drew vias whose M4 enclosure shorted the bars.
proc place_on_edge {inst x edge orientation} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set core       [$block getCoreArea]
  set master     [$inst getMaster]
  set height     [expr {[$master getHeight] / double($dbu)}]
  set site_width 0.054
  set row_height 0.270

  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set target [expr {round(0.018 * $dbu)}]
  set site   [expr {round($site_width * $dbu)}]
  set left   [expr {round(floor($x / $site_width + 1e-6) * $site_width * $dbu)}]
  set steps  1
  while {$steps * $site % $pitch != 0} {
    incr steps
  }
  set best ""
  for {set step 0} {$step < $steps} {incr step} {
    set gap [track_gap [expr {$left + $step * $site}] $master $orientation $origin $pitch]
    if {$best eq "" || abs($gap - $target) < abs($best_gap - $target)} {
      set best     [expr {$left + $step * $site}]
      set best_gap $gap
    }
  }
  set x [expr {$best / double($dbu)}]

  if {$edge eq "north"} {
    set y [expr {[$core yMax] / double($dbu) - $height}]
    set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  } else {
    set y [expr {[$core yMin] / double($dbu)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  set placed [lindex [$inst getLocation] 0]
  set gap    [track_gap $placed $master $orientation $origin $pitch]
  if {$gap != $best_gap} {
    utl::error FLW 954 "[$inst getName]: placed with its pins $gap nm from the M5 track, not $best_gap"
  }
  utl::info FLW 953 [format "%-22s x %8.3f, M5 track %2d nm outside the pins" [$inst getName] \
    [expr {$placed / double($dbu)}] $gap]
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

set extra        $::env(SLICE_COLUMN_EXTRA)
set control_left [expr {$core_right - $::env(SLICE_CONTROL_WIDTH)}]
set column_pitch [expr {($control_left - $core_left - [tcl::mathop::+ {*}$extra]) / 9.0}]
if {[llength $extra] != 9} {
  utl::error FLW 955 "SLICE_COLUMN_EXTRA gives [llength $extra] columns, not 9"
}

set x $core_left
foreach {p_wrapper q_wrapper} $columns added $extra {
  set width [expr {$column_pitch + $added}]
  set shift [expr {$x == $core_left ? $::env(SLICE_WEST_P_SHIFT) : 0.0}]
  place_on_edge [find_macro fakeregfile_128x64 $p_wrapper] [expr {$x + $shift}] north MY
  place_on_edge [find_macro fakeregfile_128x64 $q_wrapper] [expr {$x + $width / 2.0}] south R0
  set x [expr {$x + $width}]
}

# ===========================================================================
# Tag macros
# ===========================================================================

set tag_width [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / double($dbu)}]
set x [expr {$core_right - $::env(SLICE_TAG_OFFSET) - $tag_width}]
place_on_edge [find_macro fakeregfile_32x46 u_tag0] $x north R0
place_on_edge [find_macro fakeregfile_32x46 u_tag1] $x south R0

utl::info FLW 952 [format "Line macro columns at a pitch of %.2f um and more" $column_pitch]
