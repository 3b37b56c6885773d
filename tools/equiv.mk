# ---------------------------------------------------------------------------
# equiv.mk    Equivalence of each level's last netlist with its RTL
# ---------------------------------------------------------------------------

# The last netlist is the routed one when the level's route stage has
# finished since its placement, else the placed one.  Scan flops are held
# in functional mode (scan_en at 0), and the scan outputs, which the RTL
# ties to 0, are taken off both designs.  Only exit 0 passes.

EQUIV_WALL_S  ?= 1200
EQUIV_THREADS ?= 4
EQUIV_DIR     ?= $(CI_DIR)/equiv

pdwc_slice_EQUIV_CLOCKS := clk
pdwc_EQUIV_CLOCKS       := clk apb_pclk

# Several clocks need the control rule off; crossings are then unchecked
# here and left to sign-off's crossing check.
equiv_extra = $(if $(word 2,$($(1)_EQUIV_CLOCKS)),control_rule: off)

comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(1)))
quoted_paths = $(call quoted_list,$(abspath $(1)))

# $(call equiv_level,LEVEL)
define equiv_level
.PHONY: equiv-$(1)
equiv-$(1):
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	work=$$$$(realpath $(EQUIV_DIR)/$(1)); \
	results=$$($(1)_RESULTS); stamps=$(BUILD)/$(1)/stamps; \
	if [ -f $$$$stamps/route.done ] && [ ! $$$$stamps/route.done -ot $$$$stamps/place.done ]; then \
	  odb=$$$$results/5_route.odb; \
	elif [ -f $$$$stamps/place.done ]; then \
	  odb=$$$$results/3_place.odb; \
	else \
	  echo "equiv-$(1): the level has no placed database"; exit 1; \
	fi; \
	echo "equiv-$(1): netlist of $$$$odb"; \
	ODB_FILE=$$$$odb NETLIST_FILE=$$$$work/in/net.v REMOVE_PORTS='scan_out*' \
	  $(call pnr_session,tools/equiv_netlist.tcl,$$$$work/netlist.log); \
	$(SYNTH_EXE) ref --top $(1) $$(addprefix --lib ,$(SLOW_LIBS) $$($(1)_MACRO_LIBS)) \
	  --remove-port scan_out --findings $$$$work/in/ref.findings --threads $(EQUIV_THREADS) \
	  -o $$$$work/in/ref.v $$($(1)_RTL) > $$$$work/ref.log 2>&1 || { tail -20 $$$$work/ref.log; exit 1; }; \
	cp -r $(BUILD)/$(1)/synth/stages $$$$work/in/stages; \
	sed -e '/^#/d' -e 's|@TOP@|$(1)|' \
	  -e "s|@LIBERTY@|$$(call quoted_paths,$(SLOW_LIBS) $$($(1)_MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call quoted_list,$$($(1)_EQUIV_CLOCKS))|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	  -e 's|@EXTRA@|$$(call equiv_extra,$(1))|' tools/equiv_job.yaml > $$$$work/job.yaml; \
	cd $$$$work && if $(EQUIV_EXE) --config job.yaml; then \
	  echo "EQUIV PASS $(1)"; \
	else \
	  status=$$$$?; echo "EQUIV FAIL $(1): exit $$$$status"; exit 1; \
	fi
endef

$(foreach level,pdwc_slice pdwc,$(eval $(call equiv_level,$(level))))
