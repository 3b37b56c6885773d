# ---------------------------------------------------------------------------
# flat.mk    Flat timing and clock report of both levels
# ---------------------------------------------------------------------------

# ===========================================================================
# Inputs
# ===========================================================================

# The top is read either from its global-route database, with wires
# estimated in the session, or from its routed netlist and SPEF.
#   make flat-timing FLAT_TOP_PARASITICS=extracted
FLAT_TOP_PARASITICS ?= global_route
FLAT_TOP_DB         ?= $(pdwc_RESULTS)/5_1_grt.odb
FLAT_TOP_NETLIST    ?= $(pdwc_RESULTS)/6_final.v
FLAT_TOP_SPEF       ?= $(pdwc_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST  ?= $(pdwc_slice_RESULTS)/6_final.v
FLAT_SLICE_SPEF     ?= $(pdwc_slice_RESULTS)/6_final.spef
FLAT_INSTANCES      ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SDC_DIR        ?= constraints
FLAT_DIR            ?= $(BUILD)/flat
FLAT_THREADS        ?= 4

# Setup is judged at the slow corner, hold at both
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# Worst boundary paths listed for each check
FLAT_PATHS ?= 3

# Largest skew between the registers either side of a slice port, 5% of the
# 833 ps period.  The top's port registers are balanced to the slice's
# insertion delay, and this is the share that sign-off allows each of them
# from the mean arrival.
FLAT_SKEW_LIMIT_PS ?= 42

# ===========================================================================
# Libraries
# ===========================================================================

# The slice is linked from its netlist, so its own Liberty view is left out.
# The macros of both levels have a typical view only, which serves both
# corners.
FLAT_MACRO_LIBS = $(foreach macro,$(pdwc_MACROS) $(pdwc_slice_MACROS),$(call macro_lib,$(macro)))
FLAT_MACRO_LEFS = $(foreach macro,$(pdwc_slice_MACROS),$(call macro_lef,$(macro)))
flat_libs       = $(call corner_libs,$(if $(filter slow,$(1)),SS,FF)) $(FLAT_MACRO_LIBS)

# ===========================================================================
# Sessions
# ===========================================================================

# $(call flat_session,SCRIPT,MODE,CORNER,NAME)
define flat_session
rm -f $(FLAT_DIR)/$(4)/report.txt; \
( FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(FLAT_SDC_DIR)/pdwc_$(2).sdc \
  FLAT_LIBS='$(call flat_libs,$(3))' FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_SLICE_LEFS='$(FLAT_MACRO_LEFS)' FLAT_INSTANCES='$(FLAT_INSTANCES)' \
  FLAT_WORK=$(FLAT_DIR)/$(4) FLAT_PATHS=$(FLAT_PATHS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call pnr_session,$(1),$(FLAT_DIR)/$(4).log) ) > /dev/null \
  || { status=1; echo "$(4) exited 1, log $(FLAT_DIR)/$(4).log"; }; \
cat $(FLAT_DIR)/$(4)/report.txt 2> /dev/null || tail -20 $(FLAT_DIR)/$(4).log;
endef

# Every mode and corner runs, and the target fails at the end if any of them
# failed.  Each session's log keeps the tool's own messages.
.PHONY: flat-timing clock-report
flat-timing clock-report: NUM_CORES := $(FLAT_THREADS)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,scripts/flat_timing.tcl,$(mode),$(corner),timing_$(mode)_$(corner)))) \
	echo "Worst slack of each mode and corner"; \
	grep -h -E '^(PASS|FAIL)  slack/' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(FLAT_DIR)/timing_$(mode)_$(corner)/report.txt)) || true; \
	exit $$status

# The tree is the same in both modes, so the functional mode serves
clock-report:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,scripts/clock_report.tcl,func,$(corner),clock_func_$(corner))) \
	exit $$status

# ===========================================================================
# Bad inputs
# ===========================================================================

# Each case must fail its session with the named item: a missing SPEF, one
# cut off after its header, one with a single net, a slice instance that is
# not in the top, and constraints without clocks or the port budgets'
# helper.
FLAT_BAD      = tests/cases/flat_bad
FLAT_BAD_DIR  = $(BUILD)/flat_bad
FLAT_BAD_ARGS = --no-print-directory FLAT_MODES=func FLAT_CORNERS=slow

# $(call flat_bad_case,TARGET,NAME,ITEM,SETTINGS)
define flat_bad_case
if $(MAKE) $(FLAT_BAD_ARGS) $(1) FLAT_DIR=$(FLAT_BAD_DIR)/$(2) $(4) > $(FLAT_BAD_DIR)/$(2).txt 2>&1; then \
  cat $(FLAT_BAD_DIR)/$(2).txt; echo "$(1) passed the bad input $(2)"; exit 1; \
fi; \
grep -q '^FAIL  $(3) ' $(FLAT_BAD_DIR)/$(2).txt || { cat $(FLAT_BAD_DIR)/$(2).txt; echo "$(1) missed $(3) on $(2)"; exit 1; }; \
echo "$(1) failed $(2) on $(3)";
endef

.PHONY: flat-timing-fails
flat-timing-fails:
	@rm -rf $(FLAT_BAD_DIR)
	@mkdir -p $(FLAT_BAD_DIR)
	@$(call flat_bad_case,flat-timing,missing_spef,inputs,FLAT_SLICE_SPEF=$(FLAT_BAD)/missing.spef)
	@$(call flat_bad_case,flat-timing,truncated,parasitics,FLAT_SLICE_SPEF=$(FLAT_BAD)/pdwc_slice_truncated.spef)
	@$(call flat_bad_case,flat-timing,one_net,parasitics,FLAT_SLICE_SPEF=$(FLAT_BAD)/pdwc_slice_one_net.spef)
	@$(call flat_bad_case,flat-timing,instance,link,FLAT_INSTANCES='u_slice0 u_slice1 u_slice2 u_slice4')
	@$(call flat_bad_case,flat-timing,no_clock,slack/setup/func/slow,FLAT_SDC_DIR=$(FLAT_BAD))
	@$(call flat_bad_case,flat-timing,no_helper,ports,FLAT_SDC_DIR=$(FLAT_BAD))
	@$(call flat_bad_case,clock-report,clock_missing_spef,inputs,FLAT_SLICE_SPEF=$(FLAT_BAD)/missing.spef)
	@$(call flat_bad_case,clock-report,clock_one_net,parasitics,FLAT_SLICE_SPEF=$(FLAT_BAD)/pdwc_slice_one_net.spef)
	@$(call flat_bad_case,clock-report,clock_no_clock,clocks,FLAT_SDC_DIR=$(FLAT_BAD))
	@echo "flat timing and clock report failed every bad input as expected"
