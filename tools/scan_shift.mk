# ---------------------------------------------------------------------------
# scan_shift.mk    Scan shift simulation of a level's netlist
# ---------------------------------------------------------------------------

SCAN_SHIFT_DIR     ?= $(BUILD)/scan_shift
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_BENCH   := tb/pdwc_scan_tb.sv
SCAN_SHIFT_SCRIPT  := scripts/scan_shift_bench.py
SCAN_SHIFT_MODELS   = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
                        asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                        asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                        asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

SCAN_SHIFT_CLOCKS_pdwc_slice := clk
SCAN_SHIFT_CLOCKS_pdwc       := clk apb_pclk
SCAN_SHIFT_OWN_pdwc_slice    := scan_out[7:0]
SCAN_SHIFT_OWN_pdwc          := scan_out[39:32]

# The slices' chains pass through the top: scan port 8 x i + k of the top is
# chain k of u_slice<i>.  The top's run simulates the slices from their final
# netlist, with their own stitch report.
SCAN_SHIFT_SLICE_NETLIST     = $(pdwc_slice_RESULTS)/6_final.v
SCAN_SHIFT_BLOCKS_pdwc        = $(foreach i,0 1 2 3,u_slice$(i):$(SCAN_SHIFT_SLICE_NETLIST):$(call SCAN_SHIFT_REPORT,pdwc_slice):$(shell echo $$(( $(i) * 8 ))))
SCAN_SHIFT_FILES_pdwc         = $(SCAN_SHIFT_SLICE_NETLIST)

# Netlist and stitch report of a level.  Without a written netlist, one is
# written from the latest database from the clock tree stage on, where the
# chains have the order of the report.
SCAN_SHIFT_REPORT   = $($(1)_REPORTS)/scan_chains.txt
SCAN_SHIFT_STAGES  := 6_final 5_route 5_2_route 4_cts

# ===========================================================================
# Cell models
# ===========================================================================

# The kit's models, with the other two threshold voltages as copies without
# the shared primitives.  Every flop output gets 50 ps, since the clock tree
# has no delay and a flop behind more buffers would otherwise take the new
# value of the flop before it.
# $(call scan_shift_models,DIR)
define scan_shift_models
rm -rf $(1)/cells
mkdir -p $(1)/cells
for model in $(SCAN_SHIFT_MODELS); do \
  sed -E 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' $$model > $(1)/cells/$$(basename $$model); \
  for flavour in L SL; do \
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour}/g" $(1)/cells/$$(basename $$model) \
      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
      > $(1)/cells/$${flavour}_$$(basename $$model); \
  done; \
done
endef

# ===========================================================================
# Netlist
# ===========================================================================

# Sets the shell variable netlist
# $(call scan_shift_netlist,LEVEL,DIR)
define scan_shift_netlist
netlist=$(SCAN_SHIFT_NETLIST); \
for stage in 6_final 5_route; do \
  [ -n "$$netlist" ] || [ ! -f $($(1)_RESULTS)/$$stage.v ] || netlist=$($(1)_RESULTS)/$$stage.v; \
done; \
for stage in $(SCAN_SHIFT_STAGES); do \
  [ -n "$$netlist" ] || [ ! -f $($(1)_RESULTS)/$$stage.odb ] || { \
    netlist=$(2)/$$stage.v; \
    printf 'read_db %s\nwrite_verilog %s\n' $($(1)_RESULTS)/$$stage.odb $$netlist > $(2)/netlist.tcl; \
    $(PNR_EXE) -no_init -exit $(2)/netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }; \
  }; \
done; \
[ -n "$$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist of $(1) from the clock tree stage on"; exit 1; }; \
echo "netlist $$netlist"
endef

# ===========================================================================
# Simulation
# ===========================================================================

# $(call scan_shift_run,LEVEL,DIR,NETLIST)  leaves the log in DIR/sim.log
define scan_shift_run
python3 $(SCAN_SHIFT_SCRIPT) bench --netlist $(3) --report $(call SCAN_SHIFT_REPORT,$(1)) \
  --top $(1) --clocks '$(SCAN_SHIFT_CLOCKS_$(1))' $(addprefix --block ,$(SCAN_SHIFT_BLOCKS_$(1))) \
  --out-dir $(2) > $(2)/bench.log 2>&1 \
  || { cat $(2)/bench.log; echo "SCAN SHIFT FAIL: no bench for $(1)"; exit 1; }; \
grep '^NOTE' $(2)/bench.log || true; \
printf '%s\n' $(3) $(SCAN_SHIFT_FILES_$(1)) $(SCAN_SHIFT_BENCH) > $(2)/files.f; \
start=$$(date +%s); \
$(SIM_EXE) sim -f $(2)/files.f $(addprefix -v ,$(RTL_MACROS)) $(addprefix -v $(2)/cells/,$(notdir $(SCAN_SHIFT_MODELS))) \
  $(foreach flavour,L SL,$(addprefix -v $(2)/cells/$(flavour)_,$(notdir $(SCAN_SHIFT_MODELS)))) \
  -nospecify --timescale 1ns/10ps -I $(2) --top pdwc_scan_tb --seed 1 --threads $(SCAN_SHIFT_THREADS) > $(2)/sim.log 2>&1 \
  && status=0 || status=$$?; \
grep -E '^(SCAN CHAIN|SCAN SHIFT)' $(2)/sim.log || tail -20 $(2)/sim.log; \
echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"
endef

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: scan-shift-pdwc_slice scan-shift-pdwc scan-shift-fails scan-shift-fails-top
scan-shift-pdwc_slice scan-shift-pdwc: scan-shift-%:
	@[ -f $(call SCAN_SHIFT_REPORT,$*) ] || { echo "SCAN SHIFT FAIL: $* has no stitch report" \
	  "$(call SCAN_SHIFT_REPORT,$*), so its own chains ($(SCAN_SHIFT_OWN_$*)) are not stitched"; exit 1; }
	@for file in $(SCAN_SHIFT_FILES_$*); do \
	  [ -f $$file ] || { echo "SCAN SHIFT FAIL: no netlist $$file of a block of $*"; exit 1; }; \
	done
	rm -rf $(SCAN_SHIFT_DIR)/$*
	mkdir -p $(SCAN_SHIFT_DIR)/$*
	$(call scan_shift_models,$(SCAN_SHIFT_DIR)/$*)
	$(call scan_shift_netlist,$*,$(SCAN_SHIFT_DIR)/$*); \
	$(call scan_shift_run,$*,$(SCAN_SHIFT_DIR)/$*,$$netlist); \
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/$*/sim.log && [ $$status = 0 ]

# The slice's netlist with chains 2 and 3 one and two flops short, chain 5
# cut and chain 6 open: the run must fail on those four chains and on no
# other
scan-shift-fails:
	rm -rf $(SCAN_SHIFT_DIR)/fails
	mkdir -p $(SCAN_SHIFT_DIR)/fails
	$(call scan_shift_models,$(SCAN_SHIFT_DIR)/fails)
	$(call scan_shift_netlist,pdwc_slice,$(SCAN_SHIFT_DIR)/fails); \
	python3 $(SCAN_SHIFT_SCRIPT) break --netlist $$netlist --report $(call SCAN_SHIFT_REPORT,pdwc_slice) \
	  --out $(SCAN_SHIFT_DIR)/fails/broken.v; \
	$(call scan_shift_run,pdwc_slice,$(SCAN_SHIFT_DIR)/fails,$(SCAN_SHIFT_DIR)/fails/broken.v); \
	log=$(SCAN_SHIFT_DIR)/fails/sim.log; \
	if [ $$status = 0 ] || grep -q '^SCAN SHIFT PASS' $$log; then echo "scan shift passed a broken netlist"; exit 1; fi; \
	grep -q '^SCAN CHAIN 2 .*FAIL pattern inverted at length' $$log || { echo "scan shift missed the chain one short"; exit 1; }; \
	grep -q '^SCAN CHAIN 3 .*FAIL length 3[0-9]*, stitch report' $$log || { echo "scan shift missed the chain two short"; exit 1; }; \
	grep -q '^SCAN CHAIN 5 .*FAIL pattern never seen' $$log || { echo "scan shift missed the cut chain"; exit 1; }; \
	grep -q '^SCAN CHAIN 6 .*unknown [1-9][0-9]*  FAIL pattern never seen' $$log \
	  || { echo "scan shift missed the open chain"; exit 1; }; \
	[ $$(grep -c '^SCAN CHAIN .*FAIL' $$log) = 4 ] || { echo "scan shift failed an intact chain"; exit 1; }; \
	echo "scan shift failed the broken netlist as expected"

# The top with the broken slice netlist of scan-shift-fails in all four
# slices: the slice chains 2, 3, 5 and 6 must fail at the top's ports
# 8 x i + 2, 3, 5 and 6, and no other chain
scan-shift-fails-top: scan-shift-fails
	rm -rf $(SCAN_SHIFT_DIR)/fails_top
	mkdir -p $(SCAN_SHIFT_DIR)/fails_top
	$(call scan_shift_models,$(SCAN_SHIFT_DIR)/fails_top)
	$(call scan_shift_netlist,pdwc,$(SCAN_SHIFT_DIR)/fails_top); \
	$(call scan_shift_run,pdwc,$(SCAN_SHIFT_DIR)/fails_top,$$netlist); \
	log=$(SCAN_SHIFT_DIR)/fails_top/sim.log; \
	if [ $$status = 0 ] || grep -q '^SCAN SHIFT PASS' $$log; then echo "scan shift passed a top with broken slices"; exit 1; fi; \
	for port in 2 3 5 6 10 11 13 14 18 19 21 22 26 27 29 30; do \
	  grep -q "^SCAN CHAIN $$port .*FAIL" $$log || { echo "scan shift missed the broken chain at port $$port"; exit 1; }; \
	done; \
	[ $$(grep -c '^SCAN CHAIN .*FAIL' $$log) = 16 ] || { echo "scan shift failed an intact chain of the top"; exit 1; }; \
	echo "scan shift failed the top with broken slices as expected"
scan-shift-fails-top: SCAN_SHIFT_SLICE_NETLIST = $(SCAN_SHIFT_DIR)/fails/broken.v
