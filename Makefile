# ---------------------------------------------------------------------------
# Makefile    Builds both levels from RTL to GDS and views
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME       ?= /opt/orfs/flow
BUILD           := build
NUM_CORES       ?= 8
SIGNOFF_SDC_DIR := /opt/signoff

include flow/common/kit.mk
include tools/tools.mk

.PHONY: FORCE
FORCE:

# ===========================================================================
# RTL
# ===========================================================================

RTL_LIB    := $(sort $(wildcard rtl/lib/*.sv))
RTL_MACROS := $(sort $(wildcard rtl/macros/*.sv))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)))
RTL_TOP    := $(sort $(wildcard rtl/top/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))

# ===========================================================================
# Content stamps
# ===========================================================================

# A key holds the hashes of a stage's inputs and is written again only when
# they change, so a stage is redone for a change of content, never of a date.
# The key of the stage before is among the inputs.
# $(call content_key,FILES,SETTINGS)
define content_key
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1) /dev/null; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# ===========================================================================
# Level rules
# ===========================================================================

# A level LEVEL sets these before $(call level_rules,LEVEL):
#   LEVEL_RTL           RTL for synthesis
#   LEVEL_SDC           constraints read by synthesis and the views
#   LEVEL_FLOW          folder of config.mk and the level's hooks
#   LEVEL_FLOW_SDC      constraints read by the layout flow
#   LEVEL_MACROS        macro names, with views from the kit
#   LEVEL_SYNTH_FILES   further inputs of synthesis (optional)
#   LEVEL_stage_FILES   scripts and settings of each stage: floorplan, place,
#                       cts, grt, route, final, views
#   LEVEL_VIEW_CORNERS  corners of the Liberty views (SS TT FF)
# Targets: LEVEL-synth, -floorplan, -place, -cts, -grt, -route, -final,
# -views, -views-cts, -early, -images, -signoff.

# $(call orfs_stage,LEVEL,STAGE,PREVIOUS,ORFS_TARGETS)
define orfs_stage
$(BUILD)/$(1)/stamps/$(2).key: $(BUILD)/$(1)/stamps/$(3).key FORCE
	$$(call content_key,$(BUILD)/$(1)/stamps/$(3).key $$($(1)_FLOW)/config.mk $$($(1)_$(2)_FILES),)

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).key $(BUILD)/$(1)/stamps/$(3).done
	@echo "== $(1): $(2)"
	$$($(1)_ORFS) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

# $(call write_views,LEVEL,STAGE)
define write_views
mkdir -p $(BUILD)/$(1)/views
$(foreach corner,$($(1)_VIEW_CORNERS),\
  LEVEL=$(1) VIEW_CORNER=$(corner) VIEW_STAGE=$(2) RESULTS=$($(1)_RESULTS) VIEWS=$(BUILD)/$(1)/views \
  LEVEL_SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(call corner_libs,$(corner)) $($(1)_MACRO_LIBS)' \
  $(call pnr_session,$($(1)_FLOW)/views.tcl,$(BUILD)/$(1)/views/$(2)_$(corner).log) ;)
endef

define level_rules_body
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_REPORTS := $(BUILD)/$(1)/reports/asap7/$(1)/base
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v
$(1)_MACRO_LIBS = $$(foreach m,$$($(1)_MACROS),$$(call macro_lib,$$(m)))
$(1)_MACRO_LEFS = $$(foreach m,$$($(1)_MACROS),$$(call macro_lef,$$(m)))
# The platform's settings overwrite a design's barred cells and tracks, so
# both are given on the flow's command line.
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$$($(1)_FLOW)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
              NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS='$$(DONT_USE_CELLS)' MAKE_TRACKS=flow/common/tracks.tcl \
              $$(ORFS_TOOL_VARS)

# Synthesis
$(BUILD)/$(1)/stamps/synth.key: FORCE
	$$(call content_key,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_SYNTH_FILES) \
	  tools/synth.tcl,$$(SLOW_LIBS) $$(DONT_USE_CELLS) $$($(1)_KEEP_MODULES))

$(BUILD)/$(1)/stamps/synth.done: $(BUILD)/$(1)/stamps/synth.key
	@echo "== $(1): synth"
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$$($(1)_RTL),$$($(1)_SDC),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS))
	touch $$@

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/stamps/synth.done

# Floorplan: the flow takes the netlist and constraints as its own first stage
$(BUILD)/$(1)/stamps/floorplan.key: $(BUILD)/$(1)/stamps/synth.key FORCE
	$$(call content_key,$(BUILD)/$(1)/stamps/synth.key $$($(1)_FLOW)/config.mk $$($(1)_FLOW_SDC) \
	  $$($(1)_floorplan_FILES),)

$(BUILD)/$(1)/stamps/floorplan.done: $(BUILD)/$(1)/stamps/floorplan.key $(BUILD)/$(1)/stamps/synth.done
	@echo "== $(1): floorplan"
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/floorplan.log; exit 1; }
	touch $$@

.PHONY: $(1)-floorplan
$(1)-floorplan: $(BUILD)/$(1)/stamps/floorplan.done

# Views of the routed level: LEF, GDS, and Liberty of each corner from a
# session of its own
$(BUILD)/$(1)/stamps/views.key: $(BUILD)/$(1)/stamps/final.key FORCE
	$$(call content_key,$(BUILD)/$(1)/stamps/final.key $$($(1)_views_FILES),$$($(1)_VIEW_CORNERS))

$(BUILD)/$(1)/stamps/views.done: $(BUILD)/$(1)/stamps/views.key $(BUILD)/$(1)/stamps/final.done
	@echo "== $(1): views"
	$$(call write_views,$(1),6_final)
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/views/$(1).gds
	touch $$@

.PHONY: $(1)-views $(1)-views-cts
$(1)-views: $(BUILD)/$(1)/stamps/views.done

# Early views from the clock tree stage, with estimated wires, for the top to
# start with; the routed views replace them
$(1)-views-cts: $(BUILD)/$(1)/stamps/cts.done
	$$(call write_views,$(1),4_cts)

# Constraints and taps of the placed level
.PHONY: $(1)-early
$(1)-early: $(BUILD)/$(1)/stamps/place.done
	$$(call odb_to_def,$$($(1)_RESULTS)/3_place.odb,$(BUILD)/$(1)/placed.def)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def --out $(BUILD)/signoff-early/$(1)

# Whole sign-off run of the level
.PHONY: $(1)-signoff
$(1)-signoff: $(BUILD)/$(1)/stamps/final.done
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1)

# Pictures of each saved stage
.PHONY: $(1)-images
$(1)-images:
	mkdir -p $(BUILD)/$(1)/images
	for stage in 2_floorplan 3_place 4_cts 5_route 6_final; do \
	  odb=$$($(1)_RESULTS)/$$$$stage.odb; [ -f $$$$odb ] || continue; \
	  $$(call odb_to_def,$$$$odb,$(BUILD)/$(1)/images/$$$$stage.def); \
	  DEF_FILE=$(BUILD)/$(1)/images/$$$$stage.def IMAGE_FILE=$(BUILD)/$(1)/images/$$$$stage.png \
	  LEF_FILES='$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/images/$$$$stage.log 2>&1; \
	done
endef

define level_rules
$(eval $(call level_rules_body,$(1)))
$(eval $(call orfs_stage,$(1),place,floorplan,do-place))
$(eval $(call orfs_stage,$(1),cts,place,do-cts))
$(eval $(call orfs_stage,$(1),grt,cts,do-5_1_grt))
$(eval $(call orfs_stage,$(1),route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call orfs_stage,$(1),final,route,do-finish do-gds))
endef

# ===========================================================================
# Slice partition
# ===========================================================================

pdwc_slice_RTL            := $(RTL_LIB) $(RTL_SLICE)
pdwc_slice_SDC            := constraints/pdwc_slice_func.sdc
pdwc_slice_FLOW           := flow/slice
pdwc_slice_FLOW_SDC       := flow/slice/pdwc_slice.sdc
pdwc_slice_MACROS         := fakeregfile_32x46 fakeregfile_128x64
pdwc_slice_VIEW_CORNERS   := SS TT FF
pdwc_slice_floorplan_FILES = flow/slice/floorplan.mk flow/common/tracks.tcl flow/slice/fastroute.tcl flow/slice/pins.tcl \
                             flow/slice/macros.tcl flow/slice/pdn.tcl flow/slice/via_pads.tcl flow/common/tapcell.tcl \
                             flow/common/scan_swap.tcl
pdwc_slice_place_FILES     = flow/slice/place.mk flow/common/scan_stitch.tcl flow/common/post_place.tcl \
                             flow/common/check_supply.tcl flow/slice/place_band.tcl \
                             flow/slice/place_band_end.tcl
pdwc_slice_cts_FILES       = flow/slice/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl \
                             flow/slice/post_cts.tcl flow/common/scan_order.tcl $(pdwc_slice_SDC)
pdwc_slice_grt_FILES       = flow/slice/route.mk
pdwc_slice_route_FILES     = flow/slice/route.mk tools/post_route.tcl
pdwc_slice_final_FILES     = flow/slice/route.mk flow/slice/final_report.tcl
pdwc_slice_views_FILES     = flow/slice/views.tcl $(pdwc_slice_SDC)

$(call level_rules,pdwc_slice)

# Supply points of the slice's own drop analysis, where the top's M7 straps
# cross its M6 straps
.PHONY: pdwc_slice-supply
pdwc_slice-supply: $(BUILD)/pdwc_slice/stamps/floorplan.done
	$(call odb_to_def,$(pdwc_slice_RESULTS)/2_floorplan.odb,$(BUILD)/pdwc_slice/floorplan.def)
	python3 flow/slice/supply_points.py --def $(BUILD)/pdwc_slice/floorplan.def \
	  --top-config flow/top/config.mk --output signoff/pdwc_slice_supply.toml

# ===========================================================================
# Top level
# ===========================================================================

include flow/top/top.mk
include flow/common/flat.mk
include flow/common/handoff.mk
include flow/common/drc_standin.mk

# ===========================================================================
# Whole design
# ===========================================================================

.PHONY: slice
slice: pdwc_slice-final pdwc_slice-views

# Every level from RTL to GDS and its hand-off, then the sign-off command and
# the project's own checks.  HANDOFF_RUN names the run in the hand-off's
# manifest.  Each sign-off run empties its folder, so each has its own.
# SIGNOFF_ARGS passes options to both runs, such as --record for a run
# whose figures go into runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: slice pdwc-final pdwc-views handoff
	signoff run signoff/pdwc_slice.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pdwc_slice
	signoff run signoff/pdwc.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pdwc
	$(MAKE) -k --no-print-directory check-floorplan-slice check-floorplan-top xcheck \
	  scan-shift-pdwc_slice scan-shift-pdwc scan-shift-fails scan-shift-fails-top vt-share vt-share-fails
	$(MAKE) -k --no-print-directory flat-timing clock-report top-ir FLAT_TOP_PARASITICS=extracted

include ci.mk
include proto/Makefile.inc
