# ---------------------------------------------------------------------------
# config.mk    Layout flow settings of the top level
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = pdwc
export DESIGN_NICKNAME = pdwc

# The netlist and constraints come from synthesis, copied in as 1_2_yosys.*
export SDC_FILE        = flow/top/pdwc.sdc
export LEVEL_SDC       = flow/top/pdwc.sdc

# ===========================================================================
# Libraries and corners
# ===========================================================================

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

# Views of the slice: its LEF abstract and Liberty of each corner
export SLICE_VIEWS    ?= build/pdwc_slice/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(SLICE_VIEWS)/pdwc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(SLICE_VIEWS)/pdwc_slice_SS.lib

# Setup is repaired at the slow corner and hold at both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_VIEWS)/pdwc_slice_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(SLICE_VIEWS)/pdwc_slice_FF.lib

export ADDITIONAL_GDS  = $(SLICE_VIEWS)/pdwc_slice.gds
export GDS_ALLOW_EMPTY = fake.*

# ===========================================================================
# Floorplan
# ===========================================================================

# Die of four slices (361.152 x 82.08 um) in the corners and the centre
# between them.  The core height is two slices and a channel of at most
# 12 um in whole rows (176.04 um, a channel of 11.88 um).  The centre holds
# the six macros with their halos (14,900 um2) and, after the clock tree,
# 18,500 um2 of cells, of which the low datapath half and the control put
# 11,900 um2 west of the index column.  The column stands on the centre
# line, so both sides are sized for the west at about 65%, which takes a
# centre of 291.6 um.  The core keeps 1.08 um free at every die edge for
# the ports.
export DIE_AREA             = 0 0 1016.064 178.200
export CORE_AREA            = 1.080 1.080 1014.984 177.120
export TOP_CHANNEL_UM       = 12
export TOP_KEEPOUT_UM       = 35
export TOP_INDEX_CHANNEL_UM = 12
export TOP_INDEX_BAND_UM    = 4
# A ground strap of the top's M7 lies this far inside each slice's pin edge
# (flow/top/pdn.tcl), and the slice's supply points include it
# (flow/slice/supply_points.py)
export TOP_EDGE_STRAP_UM    = 2.7
# The slices' own grids add M7 straps between the core grid's, this far
# clear of each slice's edges at least (flow/top/pdn.tcl)
export TOP_SLICE_STRAP_MARGIN_UM = 4
# Clock leaves over this slew at the slow corner on the global routes are
# split (flow/top/clock_leaves.tcl); sign-off allows 60 ps at the typical
# corner at register clock pins
export CLOCK_LEAF_SLEW_PS   = 55
export TOP_STAGE_GAP_UM     = 1.08

export MACRO_PLACEMENT_TCL  = flow/top/floorplan.tcl
export MACRO_PLACE_HALO     = 2.0 2.0
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0

export IO_CONSTRAINTS       = flow/top/pins.tcl
export IO_PLACER_H          = M2 M4 M6
export IO_PLACER_V          = M3 M5
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

export POST_FLOORPLAN_TCL   = flow/common/scan_swap.tcl
export TAPCELL_TCL          = flow/common/tapcell.tcl
export PDN_TCL              = flow/top/pdn.tcl

# ===========================================================================
# Placement
# ===========================================================================

# The centre's logic is planned at about half of its free area
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# The datapath halves keep to their sides of the index column during
# global placement only
export PRE_GLOBAL_PLACE_TCL          = flow/top/guides.tcl
export POST_GLOBAL_PLACE_TCL         = flow/top/guides_release.tcl

# The top's own scan chains, stitched after a first global placement, follow
# the 32 chains of the slices
export SCAN_CHAINS                   = clk 7 apb_pclk 1
export SCAN_FIRST_CHAIN              = 32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL               = tools/case_ports.tcl
export POST_DETAIL_PLACE_TCL         = flow/common/check_supply.tcl

# ===========================================================================
# Clock tree
# ===========================================================================

export PRE_CTS_TCL            = flow/top/clock.tcl
export POST_CTS_TCL           = flow/top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_L
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
                                -buf_list {$(CTS_BUF_LIST)}

export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10

# ===========================================================================
# Routing
# ===========================================================================

# The top routes signals on M2 to M7, and none over a slice.  M8 and M9
# carry power only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = flow/top/fastroute.tcl
export TOP_UPPER_ADJUSTMENT  = 0.10
export PRE_GLOBAL_ROUTE_TCL  = flow/top/global_route.tcl
export SKIP_REPORT_METRICS   = 1

# The flow's repair after global route buffers every net that crosses the
# index column or runs near a slice against crosstalk, which no limit asks
# for: it added 50,927 buffers and the overflow rose from 4,063 to 81,982
# tracks.  Setup and hold are repaired on the global routes' parasitics by
# the hook below instead, without that buffering.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/top/post_global_route.tcl

# Timing and limit ECO on the routed top, before fill
export POST_DETAIL_ROUTE_TCL   = tools/post_route_top.tcl

# The overflow was still falling after 30 rounds
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose

# ===========================================================================
# Final report
# ===========================================================================

export PRE_FINAL_REPORT_TCL  = flow/top/final_report.tcl
