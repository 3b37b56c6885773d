# ---------------------------------------------------------------------------
# kit.mk    Kit libraries and cell choices of both levels
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# ---------------------------------------------------------------------------
# Threshold voltages
# ---------------------------------------------------------------------------

# Flavours in the order of the flow's platform (the first one gives taps,
# fill and tie cells).
VT_FLAVOURS := RVT LVT SLVT
VT_TAGS     := $(patsubst %VT,%,$(VT_FLAVOURS))

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# $(call corner_libs,SS|TT|FF): the files of the flow's platform
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
                AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

SLOW_LIBS := $(call corner_libs,SS)
TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

macro_lef = $(KIT_LEF_DIR)/$(1).lef
macro_lib = $(KIT_LIB_DIR)/$(1).lib

# ---------------------------------------------------------------------------
# Barred cells
# ---------------------------------------------------------------------------

# The platform's own list (small drives and scan cells), plus every flip-flop
# without a scan twin: scan flops are put in by swapping DFFHQN for SDFH after
# the floorplan.  Clock gates come from the RTL only.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*
