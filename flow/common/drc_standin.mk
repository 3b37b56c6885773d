# ---------------------------------------------------------------------------
# drc_standin.mk    The slice's drc windows: what the draws held, and the
#                   flow's deck on the windows over a macro that none held
# ---------------------------------------------------------------------------

# The sign-off command's drc check draws 67 of the slice's 333 windows a
# run.  DRC_RUNS names output folders of `signoff run signoff/pdwc_slice.toml
# --only drc --seed N --out DIR` (the window files are written before the
# deck runs, so a folder of a stopped run counts for coverage).  DRC_STOCK
# names the folders of runs that ended, whose drc passed: the rules in their
# violations.txt are those the command reports without judging.
DRC_RUNS   ?=
DRC_STOCK  ?=
DRC_JOBS   ?= 4
DRC_DECK   := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_LEFS   := $(KIT_LEF_DIR)/fakeregfile_32x46.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
DRC_DIR    := $(BUILD)/checks/drc

.PHONY: drc-cover drc-standin drc-standin-fails
drc-cover: pdwc_slice-final
	@test -n "$(DRC_RUNS)" || { echo "DRC WINDOW COVER ERROR: DRC_RUNS names no run"; exit 1; }
	@mkdir -p $(DRC_DIR)
	$(PYTHON_EXE) scripts/drc_window_cover.py --def $(pdwc_slice_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(DRC_LEFS)) --macro 'fakeregfile_*' --tag u_tag \
	  --left $(DRC_DIR)/left.txt $(DRC_RUNS)

drc-standin: drc-cover
	@test -n "$(DRC_STOCK)" || { echo "DRC STANDIN FAIL: DRC_STOCK names no run"; exit 1; }
	$(PYTHON_EXE) scripts/drc_standin.py --gds $(pdwc_slice_RESULTS)/6_final.gds --deck $(DRC_DECK) \
	  --windows $(DRC_DIR)/left.txt $(addprefix --stock ,$(DRC_STOCK)) --out $(DRC_DIR)/standin --jobs $(DRC_JOBS)

# An M5 bar below the minimum width in the first window must fail it
drc-standin-fails: drc-cover
	@$(PYTHON_EXE) tests/cases/drc_standin_bad/inject.py $(pdwc_slice_RESULTS)/6_final.gds \
	  $(DRC_DIR)/left.txt $(DRC_DIR)/bad.gds
	@head -2 $(DRC_DIR)/left.txt > $(DRC_DIR)/left_one.txt
	@if $(PYTHON_EXE) scripts/drc_standin.py --gds $(DRC_DIR)/bad.gds --deck $(DRC_DECK) \
	     --windows $(DRC_DIR)/left_one.txt $(addprefix --stock ,$(DRC_STOCK)) \
	     --out $(DRC_DIR)/standin_bad --jobs 1 | grep -E '^(  marker|DRC STANDIN)'; \
	   test $${PIPESTATUS[0]} -eq 0; then \
	  echo "drc_standin passed a window with an M5 bar of 18 nm"; exit 1; \
	fi
	@echo "drc_standin failed the window with an M5 bar of 18 nm as expected"
