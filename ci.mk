# ---------------------------------------------------------------------------
# ci.mk    Continuous integration steps and their summary
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================

CI_DIR          ?= $(BUILD)/ci
CI_JOBS         ?= 2
CI_NUM_CORES    := 8
# Coverage joins the mutants at RTL freeze (doc/spec.rst, section 14)
CI_SIGNOFF      ?= lock,design,bench,mutants,coverage
CI_SLICE_VIEWS  := $(BUILD)/pdwc_slice/views
CI_PENDING      := signoff/pending

# Steps in the order of the summary.  The flow of the slice comes first,
# since the top is laid out against the slice's routed views.
CI_STEPS := flow-pdwc_slice flow-pdwc \
            early-pdwc_slice early-pdwc \
            check-floorplan-slice check-floorplan-top \
            equiv-pdwc_slice equiv-pdwc \
            signoff-pdwc_slice signoff-pdwc \
            xcheck model-tests check-flow-fails check-floorplan-fails \
            vt-share-fails added-cells-fails handoff-fails

# Steps whose failure a row of signoff/pending may list by the step's name,
# once the check has run to its own verdict.  The others judge their rows
# themselves, or are tests of checks.
CI_LISTABLE := check-floorplan-slice check-floorplan-top equiv-pdwc_slice equiv-pdwc xcheck
CI_VERDICT  := ^(FLOORPLAN CHECK|XCHECK|EQUIV) FAIL

# Time limits in minutes, which keep the longest chain of steps (both flows,
# then the top's checks) well inside CI's 180 minutes
CI_LIMIT_flow-pdwc_slice  := 40
CI_LIMIT_flow-pdwc        := 50
CI_LIMIT_equiv-pdwc_slice := 25
CI_LIMIT_equiv-pdwc       := 25
CI_LIMIT_early-pdwc       := 30
ci_limit = $(or $(CI_LIMIT_$(1)),20)

# Steps that read the layout of a level
ci_after_flow = early-$(1) equiv-$(1) check-floorplan-$(if $(filter pdwc,$(1)),top,slice)

flow_logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

include tools/equiv.mk tools/xcheck.mk

# ===========================================================================
# Entry point
# ===========================================================================

# Every step runs whatever the others gave.  The summary gives each
# step's result and exits 1 if any failed.
.PHONY: ci ci-steps
ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; open=""; \
	for step in $(CI_STEPS); do \
	  read status seconds < $(CI_DIR)/$$step.status || { status=none; seconds=0; }; \
	  if [ "$$status" = 0 ]; then \
	    result=PASS; \
	    grep -q -E '^(OPEN |SIGNOFF OPEN)' $(CI_DIR)/$$step.log && result=OPEN; \
	  elif echo " $(CI_LISTABLE) " | grep -q " $$step " && grep -q -E "^$$step( |$$)" $(CI_PENDING) \
	       && grep -q -E '$(CI_VERDICT)' $(CI_DIR)/$$step.log; then \
	    result=OPEN; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ "$$result" = FAIL ] && failed=$$((failed + 1)) || passed=$$((passed + 1)); \
	  [ "$$result" = OPEN ] && open="$$open $$step"; \
	  printf '%-24s %-5s %6s s   %s\n' $$step $$result $$seconds $(CI_DIR)/$$step.log; \
	done; \
	[ -z "$$open" ] || echo "listed in $(CI_PENDING):$$open"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed = 0 ]

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# ===========================================================================
# Step runner
# ===========================================================================

# A step is a make target run with a time limit and its own log.  Its
# status file holds the exit code and the seconds taken.  Steps run one
# job each (-j1), since the flow's own make must not run its stages side
# by side.
ci-step-%:
	@mkdir -p $(CI_DIR)
	@echo "== $* started"
	@start=$$(date +%s); \
	if timeout $(call ci_limit,$*)m $(MAKE) -j1 --no-print-directory NUM_CORES=$(CI_NUM_CORES) \
	     SLICE_VIEWS=$(CI_SLICE_VIEWS) $(CI_MAKE_ARGS_$*) $* > $(CI_DIR)/$*.log 2>&1; then \
	  status=0; else status=$$?; fi; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.status; \
	echo "== $* ended with $$status"

# The layout checks run on the flow's result as it stands
$(foreach level,pdwc_slice pdwc,\
  $(foreach step,$(call ci_after_flow,$(level)),$(eval ci-step-$(step): | ci-step-flow-$(level))))
ci-step-flow-pdwc: | ci-step-flow-pdwc_slice

CI_MAKE_ARGS_check-floorplan-slice := -o $(BUILD)/pdwc_slice/stamps/place.done
CI_MAKE_ARGS_check-floorplan-top   := -o $(BUILD)/pdwc/stamps/place.done

# ===========================================================================
# Steps
# ===========================================================================

# The slice to its routed views and the top through detailed routing, as
# far as each goes, then their findings
.PHONY: flow-pdwc_slice flow-pdwc
flow-pdwc_slice:
	$(MAKE) --no-print-directory pdwc_slice-views || echo "flow-pdwc_slice: the flow stopped"
	python3 scripts/check_flow.py --level pdwc_slice --logs $(call flow_logs,pdwc_slice) \
	  --reports $(pdwc_slice_REPORTS) --pending $(CI_PENDING)

flow-pdwc:
	$(MAKE) --no-print-directory pdwc-route || echo "flow-pdwc: the flow stopped"
	python3 scripts/check_flow.py --level pdwc --logs $(call flow_logs,pdwc) \
	  --reports $(pdwc_REPORTS) --pending $(CI_PENDING)

# Constraints and taps on the placed DEF, else on the synthesized netlist
.PHONY: early-pdwc_slice early-pdwc
early-pdwc_slice early-pdwc: early-%:
	mkdir -p $(CI_DIR)/early-$*
	if [ -f $(BUILD)/$*/stamps/place.done ]; then \
	  $(call odb_to_def,$($*_RESULTS)/3_place.odb,$(CI_DIR)/early-$*/placed.def); \
	  early=$(CI_DIR)/early-$*/placed.def; \
	else \
	  early=$($*_NETLIST); \
	fi; \
	signoff run signoff/$*.toml --early $$early $(if $(filter pdwc,$*),-D slice_views=$(SLICE_VIEWS)) --out $(CI_DIR)/early-$*/signoff

# Sign-off's checks of the sources
.PHONY: signoff-pdwc_slice signoff-pdwc
signoff-pdwc_slice signoff-pdwc: signoff-%:
	signoff run signoff/$*.toml --only $(CI_SIGNOFF) --out $(CI_DIR)/signoff-$*/signoff

# Reference model
.PHONY: model-tests
model-tests:
	python3 -m pytest -q -p no:cacheprovider model

# The flow check must fail on a set of bad logs, on each of its checks
CHECK_FLOW_BAD := tests/cases/check_flow_bad
.PHONY: check-flow-fails
check-flow-fails:
	mkdir -p $(CI_DIR)
	if python3 scripts/check_flow.py --level bad --logs $(CHECK_FLOW_BAD)/logs \
	     --reports $(CHECK_FLOW_BAD)/reports --pending $(CHECK_FLOW_BAD)/pending \
	     > $(CI_DIR)/check_flow_bad.txt; then \
	  cat $(CI_DIR)/check_flow_bad.txt; echo "check_flow passed a bad flow"; exit 1; \
	fi
	cat $(CI_DIR)/check_flow_bad.txt
	for check in unconstrained sdc placement supply unrouted drc slack hold reports; do \
	  grep -q "^FAIL flow-bad-$$check:" $(CI_DIR)/check_flow_bad.txt \
	    || { echo "check_flow missed $$check"; exit 1; }; \
	done
	echo "check_flow failed the bad flow as expected"
