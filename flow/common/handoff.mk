# ---------------------------------------------------------------------------
# handoff.mk    Hand-off views of both levels and their manifest
# ---------------------------------------------------------------------------

# ===========================================================================
# Inputs
# ===========================================================================

# Each level's views target writes its LEF, GDS and Liberty first.  Against
# a build whose stage stamps are older than the sources, pass make
# -o $(BUILD)/LEVEL/stamps/final.done for each level: the views are then
# written again from the routed databases as they stand, and no stage is run.
HANDOFF_VIEWS_TARGETS ?= pdwc_slice-views pdwc-views
HANDOFF_DIR           ?= $(BUILD)/handoff
HANDOFF_RUN           ?=
HANDOFF_SLICE_VIEWS   ?= $(BUILD)/pdwc_slice/views
HANDOFF_TOP_VIEWS     ?= $(BUILD)/pdwc/views
HANDOFF_SLICE_RESULTS ?= $(pdwc_slice_RESULTS)
HANDOFF_TOP_RESULTS   ?= $(pdwc_RESULTS)
HANDOFF_SDC_DIR       ?= constraints

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

ifneq ($(filter handoff signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error The hand-off names its run: make $(filter handoff signoff,$(MAKECMDGOALS)) HANDOFF_RUN=NAME)
endif
endif

# ===========================================================================
# Views
# ===========================================================================

HANDOFF_FILES = gds/pdwc.gds=$(HANDOFF_TOP_VIEWS)/pdwc.gds \
                gds/pdwc_slice.gds=$(HANDOFF_SLICE_VIEWS)/pdwc_slice.gds \
                lef/pdwc.lef=$(HANDOFF_TOP_VIEWS)/pdwc.lef \
                lef/pdwc_slice.lef=$(HANDOFF_SLICE_VIEWS)/pdwc_slice.lef \
                $(foreach corner,$(HANDOFF_CORNERS),lib/pdwc_$(corner).lib=$(HANDOFF_TOP_VIEWS)/pdwc_$(corner).lib) \
                $(foreach corner,$(HANDOFF_CORNERS),lib/pdwc_slice_$(corner).lib=$(HANDOFF_SLICE_VIEWS)/pdwc_slice_$(corner).lib) \
                netlist/pdwc.v=$(HANDOFF_TOP_RESULTS)/6_final.v \
                netlist/pdwc_slice.v=$(HANDOFF_SLICE_RESULTS)/6_final.v \
                spef/pdwc.spef=$(HANDOFF_TOP_RESULTS)/6_final.spef \
                spef/pdwc_slice.spef=$(HANDOFF_SLICE_RESULTS)/6_final.spef \
                $(foreach level,pdwc pdwc_slice,$(foreach mode,$(HANDOFF_MODES),\
                  sdc/$(level)_$(mode).sdc=$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))

# The top's GDS must hold the slice's layout, placed four times
HANDOFF_CELLS = gds/pdwc.gds=pdwc_slice:4 gds/pdwc_slice.gds=pdwc_slice

# Notes of the manifest
HANDOFF_NOTE_SPEF = spef: the extraction rules of the kit hold one RC set, which the flow extracts once, so each SPEF serves SS, TT and FF
HANDOFF_NOTE_LIB  = lib: one corner loaded in each session, constraints without driving cells, SRAM macros at their typical view in every corner
HANDOFF_NOTE_GDS  = gds: the SRAM macros (fakeram7_*, fakeregfile_*) have abstracts only, and their cells are empty
HANDOFF_NOTE_SDC  = sdc: port budgets count from the mean clock arrival at the registers (at_mean_arrival of /opt/signoff/sdc.tcl)
HANDOFF_NOTE_NET  = netlist: physical-only cells (fillers, taps, decaps) left out

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: handoff handoff-fails
handoff: $(HANDOFF_VIEWS_TARGETS)
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: HANDOFF_RUN names the run"; exit 1; }
	commit=$$(git describe --always --dirty --abbrev=12); \
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --commit "$$commit" \
	  --note '$(HANDOFF_NOTE_SPEF)' --note '$(HANDOFF_NOTE_LIB)' --note '$(HANDOFF_NOTE_GDS)' \
	  --note '$(HANDOFF_NOTE_SDC)' --note '$(HANDOFF_NOTE_NET)' \
	  $(addprefix --cell ,$(HANDOFF_CELLS)) $(HANDOFF_FILES)

# Stand-in views with the top's LEF and the slice's GDS missing, a Liberty
# view empty, a SPEF cut off, and a top GDS that places three slices without
# their layout.  Each must fail, and no other view.
HANDOFF_BAD     = tests/cases/handoff_bad
HANDOFF_BAD_DIR = $(BUILD)/handoff_bad
HANDOFF_BAD_IN  = $(HANDOFF_BAD_DIR)/in

handoff-fails:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	cp -r $(HANDOFF_BAD) $(HANDOFF_BAD_IN)
	python3 $(HANDOFF_BAD)/stand_in_gds.py $(HANDOFF_BAD_IN)/pdwc/views/pdwc.gds
	log=$(HANDOFF_BAD_DIR)/handoff.log; \
	if $(MAKE) --no-print-directory handoff HANDOFF_VIEWS_TARGETS= HANDOFF_RUN=bad HANDOFF_DIR=$(HANDOFF_BAD_DIR)/out \
	     HANDOFF_SLICE_VIEWS=$(HANDOFF_BAD_IN)/pdwc_slice/views HANDOFF_TOP_VIEWS=$(HANDOFF_BAD_IN)/pdwc/views \
	     HANDOFF_SLICE_RESULTS=$(HANDOFF_BAD_IN)/pdwc_slice/results HANDOFF_TOP_RESULTS=$(HANDOFF_BAD_IN)/pdwc/results \
	     > $$log 2>&1; then \
	  cat $$log; echo "handoff passed the bad views"; exit 1; \
	fi; \
	for item in 'lef/pdwc.lef +missing' 'gds/pdwc_slice.gds +missing' 'lib/pdwc_slice_TT.lib +empty' \
	            'spef/pdwc_slice.spef +cut off' 'gds/pdwc.gds +cell pdwc_slice holds no shapes' \
	            'gds/pdwc.gds +pdwc_slice placed 3 times'; do \
	  grep -q -E "^FAIL  $$item" $$log || { cat $$log; echo "handoff missed $$item"; exit 1; }; \
	done; \
	[ $$(grep -c '^FAIL ' $$log) = 6 ] || { cat $$log; echo "handoff failed a good view"; exit 1; }; \
	[ ! -e $(HANDOFF_BAD_DIR)/out ] || { echo "handoff wrote a hand-off folder from bad views"; exit 1; }
	grep -E '^(FAIL|HANDOFF)' $(HANDOFF_BAD_DIR)/handoff.log
	echo "handoff failed the bad views as expected"
