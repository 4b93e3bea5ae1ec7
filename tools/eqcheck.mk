# Equivalence of each level's last netlist with the RTL

EQCHECK := /usr/local/bin/eqcheck
EQCHECK_BUDGET := 1800
EQCHECK_RUN := final

# Slow corner's cell libraries, as synthesis reads them
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))

rlc_chan_EQ_NETLIST ?= build/rlc_chan/final/rlc_chan.v
rlc_top_EQ_NETLIST ?= build/rlc_top/final/rlc_top.v
rlc_chan_EQ_CLOCKS = core_clk phy_clk
rlc_top_EQ_CLOCKS = core_clk phy_clk0 phy_clk1 phy_clk2 phy_clk3

.PHONY: eqcheck eqcheck-chan eqcheck-top eqcheck-bad-case
.NOTPARALLEL: eqcheck
eqcheck: eqcheck-chan eqcheck-top

# Stages and check of one level: level, short name
# Synthesis runs again with its stages written, which guide the search. Its netlist is the one of
# the flow's own synthesis, byte for byte, as long as the inputs have not changed since.
define eqcheck_level
.PHONY: eqcheck-netlist-$(2)
eqcheck-netlist-$(2):
	@test -f $$($(1)_EQ_NETLIST) || { echo "eqcheck $(1): FAIL, no netlist $$($(1)_EQ_NETLIST)"; exit 1; }

build/eq/$(1)/synth.inputs: FORCE
	$$(call record,$$($(1)_RTL) $$(filter-out %/flow.sdc,$$($(1)_SDC_FILES)) tools/synth.tcl,$$(synthesis_command) $$(BARRED_CELLS) gating $$($(1)_CLOCK_GATING))

build/eq/$(1)/synth/$(1).v: export SYNTH_STAGES_DIR = $$(abspath build/eq/$(1)/synth/stages)
build/eq/$(1)/synth/$(1).v: export SYNTH_CLOCK_GATING = $$($(1)_CLOCK_GATING)
build/eq/$(1)/synth/$(1).v: build/eq/$(1)/synth.inputs
	rm -rf build/eq/$(1)/synth/stages
	$$(call synthesize,$(1),build/eq/$(1)/synth,$$($(1)_RTL),$$($(1)_SDC),$$($(1)_MACROS),$$($(1)_BLACKBOXES))

eqcheck-$(2): eqcheck-netlist-$(2) build/eq/$(1)/synth/$(1).v
	@cmp -s build/eq/$(1)/synth/$(1).v build/$(1)/synth/$(1).v \
	  || echo "eqcheck $(1): note, the stages come from another netlist than build/$(1)/synth/$(1).v"
	python3 tools/eqcheck/prove.py --top $(1) --netlist $$($(1)_EQ_NETLIST) --work build/eq/$(1) \
	  --run $$(EQCHECK_RUN) --hints synth/stages --sources "$$($(1)_RTL)" \
	  --liberty "$$(EQCHECK_CELL_LIBS) $$(foreach macro,$$($(1)_MACROS),$$(EQCHECK_LIB_DIR)/$$(macro).lib)" \
	  --clocks "$$($(1)_EQ_CLOCKS)" --blackboxes "$$($(1)_BLACKBOXES)" --remove-ports scan_out \
	  --budget $$(EQCHECK_BUDGET) --threads $$(THREADS) --gatesyn $$(GATESYN) --eqcheck $$(EQCHECK)
endef

$(eval $(call eqcheck_level,rlc_chan,chan))
$(eval $(call eqcheck_level,rlc_top,top))

# Broken netlist of the partition, which the check has to find different
EQCHECK_BAD_SOURCE ?= $(rlc_chan_EQ_NETLIST)
EQCHECK_BAD_NETLIST = build/eq/cases/rlc_chan_broken.v

eqcheck-bad-case:
	@mkdir -p $(dir $(EQCHECK_BAD_NETLIST))
	python3 tests/cases/broken_gate.py --top rlc_chan $(EQCHECK_BAD_SOURCE) $(EQCHECK_BAD_NETLIST)
	@rm -f build/eq/rlc_chan/broken.verdict
	@if $(MAKE) --no-print-directory eqcheck-chan rlc_chan_EQ_NETLIST=$(EQCHECK_BAD_NETLIST) EQCHECK_RUN=broken; then \
	  echo "eqcheck-bad-case: FAIL, the broken netlist passed"; exit 1; \
	fi
	@grep -q "^exit 1 verdict NOT-EQUIVALENT " build/eq/rlc_chan/broken.verdict \
	  || { echo "eqcheck-bad-case: FAIL, the check ended without finding the difference"; exit 1; }
	@echo "eqcheck-bad-case: pass, the broken netlist was found not equivalent"
