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

# Macros against the top's M7 phase
# The tag macros stand just east of a VDD strap of the top's M7, with the
# next VSS strap 1.2 um inside their east edge, where the drops of the two
# nets are about equal.  The west P macro stands 0.864 um off the core's
# edge, so that the VDD strap at 10.2 um crosses it and its VDD does not
# run 9 um along M6.  A change of the top's die width needs new values
# here and new supply points.
export SLICE_TAG_OFFSET    = 8.544
export SLICE_WEST_P_SHIFT  = 0.864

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

# The slice is fed only where the top's M7 straps cross its M6 straps, and
# M6 carries most of the drop.  The pairs of M6 straps are 0.544 um wide
# over the rows of the tag macros and 0.288 um elsewhere, where the lane
# buses need the M6 tracks over the line macros.  The pitch is 84 M6 tracks
# and the lower edge of every pair lies 88 nm above a track, so that a wide
# pair blocks 20 tracks and a narrow pair 12 (straps wider than 32 nm need
# 72 nm of spacing).  Each band of PDN_M6_BANDS gives the offset of its
# first VDD strap's centre, the width and the number of pairs.
export PDN_TCL              = flow/slice/pdn.tcl
export POST_PDN_TCL         = flow/slice/via_pads.tcl
export PDN_M5_WIDTH         = 0.120
export PDN_M5_SPACING       = 0.072
export PDN_M5_PITCH         = 2.700
export PDN_M5_OFFSET        = 0.300
export PDN_M6_SPACING       = 0.072
export PDN_M6_PITCH         = 5.376
export PDN_M6_BANDS         = 0.486  0.544 4 \
                              21.990 0.288 3 \
                              43.686 0.288 1 \
                              49.126 0.288 3 \
                              65.254 0.544 4
export PDN_MACRO_M5_WIDTH   = 0.120
export PDN_MACRO_M5_SPACING = 0.072
export PDN_MACRO_M5_PITCH   = 2.160
export PDN_MACRO_M5_OFFSET  = 1.000
export PDN_TAG_M5_WIDTH     = 0.408
export PDN_TAG_M5_PITCH     = 1.080
