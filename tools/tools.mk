# ---------------------------------------------------------------------------
# tools.mk    Commands and settings of the installed tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_EXE     := gatesyn
SYNTH_THREADS ?= $(NUM_CORES)

# $(call synthesize,TOP,OUT,RTL,SDC,MACRO_LIBS,MACRO_LEFS)
define synthesize
mkdir -p $(2)
$(SYNTH_EXE) tools/synth.tcl \
  top=$(1) out=$(2) threads=$(SYNTH_THREADS) \
  rtl='$(3)' sdc=$(4) sdc_dir=$(SIGNOFF_SDC_DIR) \
  libs='$(SLOW_LIBS)' macro_libs='$(5)' \
  lefs='$(TECH_LEF) $(CELL_LEFS) $(6)' \
  dont_use='$(DONT_USE_CELLS)' keep='$($(1)_KEEP_MODULES)' \
  > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
grep -h -E '^Note: \[FLOW-04[0-2]\]' $(2)/synth.log || true
endef

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The stock flow runs on the place-and-route tool in place of OpenROAD.  Its
# databases can only be read by the same tool, so pictures and sign-off read
# DEF files written from them.
PNR_EXE        := /usr/local/bin/laypnr
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE)

# $(call odb_to_def,ODB,DEF)
define odb_to_def
ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -no_init -exit flow/common/write_def.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

# $(call pnr_session,SCRIPT,LOG)  one session of the layout tool
define pnr_session
$(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# ---------------------------------------------------------------------------
# Equivalence and simulation
# ---------------------------------------------------------------------------

EQUIV_EXE := eqcheck
SIM_EXE   := poppy

include tools/scan_shift.mk
