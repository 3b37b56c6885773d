# ---------------------------------------------------------------------------
# tapcell.tcl    Tap and end cells
# ---------------------------------------------------------------------------

# A tap every 25 um keeps each cell within the kit's 30 um of one.  Rows are
# cut around the macros with their halo.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
