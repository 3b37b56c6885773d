# ---------------------------------------------------------------------------
# xcheck.mk    Four-state simulation of the outputs after reset
# ---------------------------------------------------------------------------

# The clock gate wrapper instantiates a kit cell, whose model is read from
# the kit's Verilog library.  Timing checks are off, since the model's
# delayed pins are driven only by them.
XCHECK_DIR     ?= $(CI_DIR)/xcheck
XCHECK_CELLS   := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BENCH   ?= tb/pdwc_xcheck_tb.sv
XCHECK_RTL     ?= $(RTL_MACROS) $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP)
XCHECK_THREADS ?= 4

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(SIM_EXE) sim -f $(XCHECK_DIR)/files.f -v $(XCHECK_CELLS) -nospecify --top pdwc_xcheck_tb \
	  --seed 1 --threads $(XCHECK_THREADS) > $(XCHECK_DIR)/sim.log 2>&1 \
	  || { tail -30 $(XCHECK_DIR)/sim.log; exit 1; }
	tail -3 $(XCHECK_DIR)/sim.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log
