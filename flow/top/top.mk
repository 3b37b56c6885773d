# ---------------------------------------------------------------------------
# top.mk    Build targets of the top level
# ---------------------------------------------------------------------------

# ===========================================================================
# Slice views
# ===========================================================================

# The top reads the slice as a block: its LEF abstract and Liberty of each
# corner.  Before the slice is routed, pdwc-slice-abstract writes them from
# its latest saved stage, and SLICE_VIEWS=$(BUILD)/pdwc/slice_abstract
# points the top at that set.
export SLICE_VIEWS ?= $(BUILD)/pdwc_slice/views

SLICE_VIEW_FILES = $(SLICE_VIEWS)/pdwc_slice.lef \
                   $(foreach corner,SS TT FF,$(SLICE_VIEWS)/pdwc_slice_$(corner).lib)

# ===========================================================================
# Level
# ===========================================================================

pdwc_RTL             := $(RTL_LIB) $(RTL_TOP)
pdwc_SDC             := constraints/pdwc_func.sdc
pdwc_FLOW            := flow/top
pdwc_FLOW_SDC        := flow/top/pdwc.sdc
pdwc_MACROS          := fakeram7_64x256 fakeram7_2048x39
pdwc_VIEW_CORNERS    := SS TT FF

# Units kept whole in synthesis, so that every gate carries its unit's name
# and the placement guides can put it on its side of the index column
pdwc_KEEP_MODULES    := pdwc_reset pdwc_apb_bridge pdwc_config pdwc_pairing pdwc_port_data \
                        pdwc_beat_data pdwc_delta_data pdwc_merge pdwc_merge_data pdwc_dispatch \
                        pdwc_command_data pdwc_line_out pdwc_line_select pdwc_line_arbiter \
                        pdwc_log_appender pdwc_write_data pdwc_log_index
pdwc_SYNTH_FILES      = $(SLICE_VIEW_FILES)
pdwc_floorplan_FILES  = constraints/pdwc_func.sdc flow/common/tracks.tcl flow/top/floorplan.tcl flow/top/pins.tcl \
                        flow/top/pdn.tcl flow/top/fastroute.tcl flow/common/tapcell.tcl \
                        flow/common/scan_swap.tcl $(SLICE_VIEW_FILES)
pdwc_place_FILES      = flow/top/guides.tcl flow/top/guides_release.tcl flow/common/check_supply.tcl \
                        flow/common/scan_stitch.tcl tools/case_ports.tcl
pdwc_cts_FILES        = flow/common/scan_order.tcl flow/top/clock.tcl flow/top/post_cts.tcl flow/common/post_cts.tcl \
                        constraints/pdwc_func.sdc $(SLICE_VIEWS)/pdwc_slice_insertion.txt
pdwc_grt_FILES        = flow/top/global_route.tcl flow/top/post_global_route.tcl flow/top/clock_leaves.tcl
pdwc_route_FILES      = tools/post_route_top.tcl flow/top/clock_leaves.tcl
pdwc_final_FILES      = flow/top/final_report.tcl
pdwc_views_FILES      = flow/top/views.tcl $(pdwc_SDC) $(SLICE_VIEW_FILES)

$(call level_rules,pdwc)

# The slice is a macro of the top, read from its views
pdwc_MACRO_LIBS = $(foreach m,$(pdwc_MACROS),$(call macro_lib,$(m))) $(SLICE_VIEWS)/pdwc_slice_SS.lib
pdwc_MACRO_LEFS = $(foreach m,$(pdwc_MACROS),$(call macro_lef,$(m))) $(SLICE_VIEWS)/pdwc_slice.lef

# ===========================================================================
# Early slice abstract
# ===========================================================================

# LEF and Liberty of each corner from the slice's latest saved stage, each
# corner in a session of its own
SLICE_ABSTRACT_STAGE ?= 4_cts
SLICE_ABSTRACT_DB    ?= $(pdwc_slice_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb
SLICE_ABSTRACT        = $(BUILD)/pdwc/slice_abstract

.PHONY: pdwc-slice-abstract
pdwc-slice-abstract:
	mkdir -p $(SLICE_ABSTRACT)
	$(foreach corner,SS TT FF,\
	  ABSTRACT_CORNER=$(corner) FLOW_HOME=$(FLOW_HOME) ABSTRACT_DB=$(SLICE_ABSTRACT_DB) \
	  ABSTRACT_OUT=$(SLICE_ABSTRACT) ABSTRACT_SDC=$(pdwc_slice_SDC) \
	  LIBS='$(call corner_libs,$(corner)) $(pdwc_slice_MACRO_LIBS)' \
	  $(call pnr_session,flow/top/slice_abstract.tcl,$(SLICE_ABSTRACT)/$(corner).log) ;)

# ===========================================================================
# Layout checks
# ===========================================================================

# Floorplan and scan targets of each level, held against its placed DEF and
# its flow settings
CHECK_LEFS_COMMON = $(TECH_LEF) $(CELL_LEFS)

.PHONY: check-floorplan-top check-floorplan-slice check-floorplan-fails
check-floorplan-top: pdwc-place
	$(call odb_to_def,$(pdwc_RESULTS)/3_place.odb,$(BUILD)/pdwc/placed.def)
	CHECK_LEVEL=pdwc CHECK_DEF=$(BUILD)/pdwc/placed.def \
	  CHECK_LEFS='$(CHECK_LEFS_COMMON) $(pdwc_MACRO_LEFS)' \
	  $(foreach name,MAX_ROUTING_LAYER TOP_CHANNEL_UM TOP_KEEPOUT_UM,\
	    $(name)='$(shell sed -n 's/^export $(name) *= *//p' flow/top/config.mk | tail -1)') \
	  $(call pnr_session,scripts/check_floorplan.tcl,$(BUILD)/pdwc/check_floorplan.log)
	grep -E '^(PASS|FAIL|FLOORPLAN)' $(BUILD)/pdwc/check_floorplan.log

check-floorplan-slice: pdwc_slice-place
	$(call odb_to_def,$(pdwc_slice_RESULTS)/3_place.odb,$(BUILD)/pdwc_slice/placed.def)
	CHECK_LEVEL=pdwc_slice CHECK_DEF=$(BUILD)/pdwc_slice/placed.def \
	  CHECK_LEFS='$(CHECK_LEFS_COMMON) $(pdwc_slice_MACRO_LEFS)' \
	  MAX_ROUTING_LAYER='$(shell cat flow/slice/*.mk | sed -n 's/^export MAX_ROUTING_LAYER *= *//p' | tail -1)' \
	  $(call pnr_session,scripts/check_floorplan.tcl,$(BUILD)/pdwc_slice/check_floorplan.log)
	grep -E '^(PASS|FAIL|FLOORPLAN)' $(BUILD)/pdwc_slice/check_floorplan.log

# A floorplan with a wide channel, a turned macro, a slice in the wrong
# orientation, a macro in a keep-out and misplaced ports must fail each of
# those targets, and a slice whose chains are unbalanced, mix clocks and
# edges and end on synchronizers must fail the scan rules.
FLOORPLAN_BAD      = tests/cases/floorplan_bad
FLOORPLAN_BAD_SCAN = tests/cases/floorplan_bad_scan
check-floorplan-fails:
	mkdir -p $(BUILD)/checks
	if ( CHECK_LEVEL=pdwc CHECK_DEF=$(FLOORPLAN_BAD)/pdwc.def \
	       CHECK_LEFS='$(CHECK_LEFS_COMMON) $(FLOORPLAN_BAD)/pdwc_slice.lef $(pdwc_MACRO_LEFS:$(SLICE_VIEWS)/pdwc_slice.lef=)' \
	       MAX_ROUTING_LAYER=M7 TOP_CHANNEL_UM=20 TOP_KEEPOUT_UM=35 \
	       $(call pnr_session,scripts/check_floorplan.tcl,$(BUILD)/checks/floorplan_bad.log) ); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	for target in settings/channel macros/orientation slices/u_slice2 channels/west \
	              keepouts/pin_edges centre/u_stage_q_hi pins/sides scan/chains; do \
	  grep -q "^FAIL $$target:" $(BUILD)/checks/floorplan_bad.log \
	    || { echo "check_floorplan missed $$target"; exit 1; }; \
	done
	if ( CHECK_LEVEL=pdwc_slice CHECK_DEF=$(FLOORPLAN_BAD_SCAN)/pdwc_slice.def \
	       CHECK_LEFS='$(CHECK_LEFS_COMMON)' MAX_ROUTING_LAYER=M6 \
	       $(call pnr_session,scripts/check_floorplan.tcl,$(BUILD)/checks/floorplan_bad_scan.log) ); then \
	  echo "check_floorplan passed bad scan chains"; exit 1; \
	fi
	grep -q "^PASS scan/chains:" $(BUILD)/checks/floorplan_bad_scan.log \
	  || { echo "check_floorplan did not trace the bad scan chains"; exit 1; }
	for target in scan/balance scan/clocks scan/ends; do \
	  grep -q "^FAIL $$target:" $(BUILD)/checks/floorplan_bad_scan.log \
	    || { echo "check_floorplan missed $$target"; exit 1; }; \
	done
	echo "check_floorplan failed the bad floorplan and the bad scan chains as expected"

# ===========================================================================
# Bumps
# ===========================================================================

# Sign-off's supply points follow the M9 straps of the floorplan
.PHONY: pdwc-bumps
pdwc-bumps: pdwc-floorplan
	$(call odb_to_def,$(pdwc_RESULTS)/2_floorplan.odb,$(BUILD)/pdwc/floorplan.def)
	python3 flow/top/bumps.py $(BUILD)/pdwc/floorplan.def signoff/pdwc_bumps.toml

# ===========================================================================
# Cells of the top
# ===========================================================================

# The reset synchronizers clear asynchronously, so the top, unlike the slice,
# may use the kit's flop with clear.
$(BUILD)/pdwc/stamps/%: DONT_USE_CELLS := $(filter-out DFFASRHQN%,$(DONT_USE_CELLS))

# ===========================================================================
# Drop of the top
# ===========================================================================

# Sign-off's drop check takes each slice as one point load (pending row
# pdwc:ir), so this run stands in for the top's share of the drop.  The
# bumps of sign-off feed the grid, the top's cells and macros draw their
# power of the top's sign-off run (TOP_IR_CELL_POWER=vectorless takes the
# timer's default activity), and each slice draws the power of its own
# sign-off run at its supply points, spread as its own drop run draws it
# (TOP_IR_SPREAD=even spreads it evenly).  Every cell of the top and every
# slice point is held to 1.5%.
TOP_IR_DIR        ?= $(BUILD)/top_ir
TOP_IR_BUMPS      ?= signoff/pdwc_bumps.toml
TOP_IR_POINTS     ?= signoff/pdwc_slice_supply.toml
TOP_IR_SPREAD     ?= $(BUILD)/signoff/pdwc_slice/ir
TOP_IR_CELL_POWER ?= $(BUILD)/signoff/pdwc/power/instances.tsv
TOP_IR_DB         ?= $(pdwc_RESULTS)/6_final.odb
TOP_IR_LIMIT      ?= 1.5
TOP_IR_SLICE      ?= $(shell awk -F, '$$1 == "pdwc_slice" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

# $(call top_ir_net,NET,VOLTS,DIR)  in a subshell, so that a failed session
# leaves the other net to run
define top_ir_net
python3 scripts/bump_sources.py --bumps $(TOP_IR_BUMPS) --net $(1) --volts $(2) --output $(3)/$(1).vsrc \
  && ( IR_NET=$(1) IR_VOLTS=0.7 IR_LIMIT_PCT=$(TOP_IR_LIMIT) IR_WORK=$(3) IR_SOURCES=$(3)/$(1).vsrc \
       IR_DB=$(TOP_IR_DB) IR_SDC=$(pdwc_SDC) IR_SLICE_MW=$(TOP_IR_SLICE) \
       IR_SLICE_POINTS=$(TOP_IR_POINTS) IR_SPREAD=$(TOP_IR_SPREAD) IR_CELL_POWER=$(TOP_IR_CELL_POWER) \
       IR_LIMITS=signoff/pdwc.limits.toml \
       IR_LIBS='$(call corner_libs,TT) $(foreach m,$(pdwc_MACROS),$(call macro_lib,$(m))) $(SLICE_VIEWS)/pdwc_slice_TT.lib' \
       $(call pnr_session,scripts/top_ir.tcl,$(3)/$(1).log) ) \
  || { grep -E '^(FAIL|Error)' $(3)/$(1).log; status=1; };
endef

.PHONY: top-ir top-ir-fails
top-ir:
	@mkdir -p $(TOP_IR_DIR)
	@test -n "$(TOP_IR_SLICE)" || { echo "top-ir: no slice power in runs/signoff.csv"; exit 1; }
	@status=0; \
	$(call top_ir_net,VDD,0.7,$(TOP_IR_DIR)) \
	$(call top_ir_net,VSS,0,$(TOP_IR_DIR)) \
	cat $(addprefix $(TOP_IR_DIR)/,VDD.txt VSS.txt) 2> /dev/null; exit $$status

# Two bump plans must fail at the slices' points on both rails: a single
# bump at the die's corner, and the bumps over the centre column alone,
# which the drop of the top's cells by themselves passes.  A power run
# without cells must fail on its inputs.
TOP_IR_BAD_DIR    ?= $(BUILD)/top_ir_bad
top-ir-fails:
	@mkdir -p $(TOP_IR_BAD_DIR)
	@for plan in one_bump centre_bumps; do \
	  if $(MAKE) --no-print-directory top-ir TOP_IR_DIR=$(TOP_IR_BAD_DIR)/$$plan \
	       TOP_IR_BUMPS=tests/cases/top_ir_bad/$$plan.toml > $(TOP_IR_BAD_DIR)/$$plan.txt 2>&1; then \
	    cat $(TOP_IR_BAD_DIR)/$$plan.txt; echo "top-ir passed $$plan"; exit 1; \
	  fi; \
	  for net in VDD VSS; do \
	    grep -q "^FAIL  $$net .* at u_slice[0-3] point" $(TOP_IR_BAD_DIR)/$$plan.txt \
	      || { cat $(TOP_IR_BAD_DIR)/$$plan.txt; echo "top-ir missed the slices' drop on $$net with $$plan"; exit 1; }; \
	  done; \
	done
	@if $(MAKE) --no-print-directory top-ir TOP_IR_DIR=$(TOP_IR_BAD_DIR)/no_cells \
	     TOP_IR_CELL_POWER=tests/cases/top_ir_bad/no_cells.tsv > $(TOP_IR_BAD_DIR)/no_cells.txt 2>&1; then \
	  cat $(TOP_IR_BAD_DIR)/no_cells.txt; echo "top-ir passed a power run without cells"; exit 1; \
	fi; \
	grep -q "^FAIL  VDD .*inputs: .* have no power in" $(TOP_IR_BAD_DIR)/no_cells.txt \
	  || { cat $(TOP_IR_BAD_DIR)/no_cells.txt; echo "top-ir missed the cells without power"; exit 1; }
	@echo "top-ir failed both bad bump plans at the slices' points and the power run without cells as expected"

# ===========================================================================
# Threshold voltage share
# ===========================================================================

# SLVT cells may be at most 32% of the cells of each level (Parity-delta
# write cache specification, section 13); fillers, decaps and taps are left
# out.  The check reads each level's final layout.
VT_SHARE_LIMIT_PCT := 32

.PHONY: vt-share vt-share-fails
vt-share: pdwc_slice-final pdwc-final
	@mkdir -p $(BUILD)/checks
	@status=0; \
	for level in pdwc_slice pdwc; do \
	  $(call odb_to_def,$(BUILD)/$$level/results/asap7/$$level/base/6_final.odb,$(BUILD)/checks/$$level.final.def) || status=1; \
	  python3 scripts/vt_share.py --def $(BUILD)/checks/$$level.final.def --level $$level \
	    --limit-pct $(VT_SHARE_LIMIT_PCT) || status=1; \
	done; exit $$status

# A layout with half of its cells SLVT must fail
vt-share-fails:
	@if python3 scripts/vt_share.py --def tests/cases/vt_share_bad/slvt_heavy.def --level bad \
	     --limit-pct $(VT_SHARE_LIMIT_PCT); then \
	  echo "vt_share passed a layout with half of its cells SLVT"; exit 1; \
	fi
	@echo "vt_share failed the SLVT-heavy layout as expected"

# ===========================================================================
# Cells added after synthesis
# ===========================================================================

# Cells of the top's final layout that its synthesized netlist does not hold,
# counted by cause.  A cell of no known cause fails the target.
ADDED_CELLS_DEF     ?= $(pdwc_RESULTS)/6_final.def
ADDED_CELLS_NETLIST ?= $(pdwc_NETLIST)
ADDED_CELLS_BAD     := tests/cases/added_cells_bad

.PHONY: added-cells added-cells-fails
added-cells: pdwc-final
	@mkdir -p $(BUILD)/checks
	python3 scripts/added_cells.py --level pdwc --def $(ADDED_CELLS_DEF) --netlist $(ADDED_CELLS_NETLIST) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(pdwc_MACRO_LEFS) | tee $(BUILD)/checks/added_cells.txt

# A buffer that no step of the flow names must fail
added-cells-fails:
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/added_cells.py --level case --def $(ADDED_CELLS_BAD)/layout.def \
	     --netlist $(ADDED_CELLS_BAD)/netlist.v --lef $(TECH_LEF) $(CELL_LEFS) > $(BUILD)/checks/added_cells_bad.txt 2>&1; then \
	  cat $(BUILD)/checks/added_cells_bad.txt; echo "added_cells passed a cell of no known cause"; exit 1; \
	fi
	@grep -q '^FAIL added cells: .*eco_patch1' $(BUILD)/checks/added_cells_bad.txt \
	  || { cat $(BUILD)/checks/added_cells_bad.txt; echo "added_cells missed eco_patch1"; exit 1; }
	@echo "added_cells failed the cell of no known cause as expected"
