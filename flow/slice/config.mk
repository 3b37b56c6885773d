# ---------------------------------------------------------------------------
# config.mk    Layout flow settings of the slice partition
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = pdwc_slice
export DESIGN_NICKNAME = pdwc_slice

# The netlist and constraints come from synthesis, copied in as 1_2_yosys.*
export SDC_FILE        = flow/slice/pdwc_slice.sdc
export LEVEL_SDC       = flow/slice/pdwc_slice.sdc

# ===========================================================================
# Libraries and corners
# ===========================================================================

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Setup is repaired at the slow corner and hold at both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# ===========================================================================
# Stages
# ===========================================================================

include flow/slice/floorplan.mk
include flow/slice/place.mk
include flow/slice/cts.mk
include flow/slice/route.mk
