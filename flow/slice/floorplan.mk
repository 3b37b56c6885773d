# ---------------------------------------------------------------------------
# floorplan.mk    Slice outline, macros, pins, taps and grid
# ---------------------------------------------------------------------------

# ===========================================================================
# Outline
# ===========================================================================

# Cells and macros fill 63% of the core at the floorplan.  The first
# synthesis gave 11,475 um2 of cells and 5,118 um2 of macros, and the scan
# flops add 1,846 um2, so the core holds 29,270 um2.  The height fits the
# slice places of the top: 302 rows of core, and one row free at the north
# and south edges, where the rails could not be joined to the straps.  The
# core keeps 1.08 um free at the west and east edges for access to the pins.
export DIE_AREA            = 0 0 361.152 82.080
export CORE_AREA           = 1.080 0.270 360.072 81.810

# ===========================================================================
# Macros
# ===========================================================================

export MACRO_PLACEMENT_TCL = flow/slice/macros.tcl
export MACRO_PLACE_HALO    = 2.0 1.0
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 1.0
export SLICE_CONTROL_WIDTH = 30.0
export SLICE_TAG_OFFSET    = 12.0

# Extra width of each line macro column, west to east (lanes 7 to 4, check,
# lanes 3 to 0).  The columns of lanes 1 and 0 carry the buses of the other
# lanes across their band, where global route overflowed, and take 10 um of
# the control region, which those buses cross at full height.
export SLICE_COLUMN_EXTRA  = 0 0 0 0 0 0 0 4.0 6.0

# ===========================================================================
# Routing layers, pins, scan flops, taps
# ===========================================================================

export FASTROUTE_TCL           = flow/slice/fastroute.tcl
export FOOTPRINT_TCL           = flow/slice/pins.tcl
export POST_FLOORPLAN_TCL      = flow/common/scan_swap.tcl
export TAPCELL_TCL             = flow/common/tapcell.tcl

# ===========================================================================
# Power grid
# ===========================================================================

export PDN_TCL             = flow/slice/pdn.tcl
export PDN_M5_WIDTH        = 0.120
export PDN_M5_SPACING      = 0.072
export PDN_M5_PITCH        = 5.400
export PDN_M5_OFFSET       = 0.300
export PDN_M6_WIDTH        = 0.288
export PDN_M6_SPACING      = 0.096
export PDN_M6_PITCH        = 10.800
export PDN_M6_OFFSET       = 0.513
export PDN_MACRO_M5_PITCH  = 2.160
export PDN_MACRO_M5_OFFSET = 1.000
