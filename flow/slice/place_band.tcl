# ---------------------------------------------------------------------------
# place_band.tcl    Band of the east lanes held open in placement
# ---------------------------------------------------------------------------

# Between the P and Q rows M4 runs straight through every column.  From the
# west edge of the first macro of SLICE_OPEN_BAND to the east edge of the
# second, global placement fills the band to half its rows at most and leaves
# the rest to the buses of the far lanes.  place_band_end.tcl removes the
# blockage once global placement is done, since the legaliser reads it as
# hard and the taps stand in it.

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*$wrapper\[./\]u_macro" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 971 "no macro in $wrapper"
}

set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
lassign $::env(SLICE_OPEN_BAND) west east
set p_box [macro_box $west]
set q_box [macro_box $east]
create_blockage -max_density 50 -region [list \
  [expr {[$p_box xMin] / double($dbu)}] [expr {[$q_box yMax] / double($dbu)}] \
  [expr {[$q_box xMax] / double($dbu)}] [expr {[$p_box yMin] / double($dbu)}]]
