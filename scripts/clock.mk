# Clock measurements of both levels and the offset table

CLOCK_RESULTS = build/checks/clock
CLOCK_WORK = build/clock
CLOCK_THREADS = 4
CLOCK_CORNERS = slow typical fast
CLOCK_MODES = func shift
CLOCK_OFFSETS = doc/offsets.csv
CLOCK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Limits of the specification
CLOCK_CORE_LIMIT = 650
CLOCK_PHY_LIMIT = 380
CLOCK_CHAN_SKEW = 60
CLOCK_BLOCK_SKEW = 120
CLOCK_OFFSET_LIMIT = 120

# Liberty files of one corner, in the three thresholds that the flow uses
CLOCK_KIT_slow = SS
CLOCK_KIT_typical = TT
CLOCK_KIT_fast = FF
clock_kit = $(foreach vt,L R SL,$(CLOCK_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CLOCK_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(CLOCK_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CLOCK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz $(CLOCK_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# Views and limits of each level
# The SRAMs have typical views only, which every corner takes.
CLOCK_MACROS_rlc_chan = fakeregfile_128x64 fakeram7_64x256
CLOCK_MACROS_rlc_top = fakeregfile_128x64
CLOCK_PARTITIONS_rlc_top = rlc_chan
clock_libs_rlc_chan = $(call clock_kit,$(CLOCK_KIT_$(1))) $(foreach macro,$(CLOCK_MACROS_rlc_chan),$(CLOCK_NLDM)/$(macro).lib)
CLOCK_ABSTRACT = build/rlc_chan/abstract
clock_libs_rlc_top = $(call clock_kit,$(CLOCK_KIT_$(1))) $(foreach macro,$(CLOCK_MACROS_rlc_top),$(CLOCK_NLDM)/$(macro).lib) \
  $(CLOCK_ABSTRACT)/rlc_chan_$(1).lib
CLOCK_INSERTION_LIMITS_rlc_chan = phy_clk=$(CLOCK_PHY_LIMIT)
CLOCK_INSERTION_LIMITS_rlc_top = core_clk=$(CLOCK_CORE_LIMIT)
CLOCK_SKEW_rlc_chan = $(CLOCK_CHAN_SKEW)
CLOCK_SKEW_rlc_top = $(CLOCK_BLOCK_SKEW)

# Final netlist and parasitics of each level
# One extraction serves every corner, since the kit's extraction rules have no corners.
CLOCK_NETLIST_rlc_chan = build/rlc_chan/final/rlc_chan.v
CLOCK_NETLIST_rlc_top = build/rlc_top/final/rlc_top.v
CLOCK_SPEF_rlc_chan = build/rlc_chan/orfs/results/asap7/rlc_chan/base/6_final.spef
CLOCK_SPEF_rlc_top = build/rlc_top/orfs/results/asap7/rlc_top/base/6_final.spef

# One timing session: level, corner, mode, netlist, parasitics, their kind, results folder
clock_measure = CLOCK_LEVEL=$(1) CLOCK_TOP=$(1) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_NETLIST=$(4) \
  CLOCK_SPEF=$(5) CLOCK_PARASITICS="$(6)" CLOCK_SDC=constraints/$(1)/$(3).sdc CLOCK_LIBS="$(call clock_libs_$(1),$(2))" \
  CLOCK_MACROS="$(CLOCK_MACROS_$(1))" CLOCK_PARTITIONS="$(CLOCK_PARTITIONS_$(1))" CLOCK_OFFSETS=$(CLOCK_OFFSETS) \
  CLOCK_INSERTION_LIMITS="$(CLOCK_INSERTION_LIMITS_$(1))" CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_$(1)) \
  CLOCK_OUT=$(7)/$(1)_$(2)_$(3).txt sta -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_measure.tcl

# Every corner and mode of one level, one session at a time, going on past a failure
clock_level = status=0; \
  $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
  $(call clock_measure,$(1),$(corner),$(mode),$(2),$(3),$(4),$(5)) || status=1;)) \
  exit $$status

# Both levels together: partition results, top results, output
clock_block = python3 scripts/clock_block.py --chan $(1) --top $(2) --offsets $(CLOCK_OFFSETS) \
  --corners "$(CLOCK_CORNERS)" --modes "$(CLOCK_MODES)" --core-limit $(CLOCK_CORE_LIMIT) \
  --phy-limit $(CLOCK_PHY_LIMIT) --skew-limit $(CLOCK_BLOCK_SKEW) --offset-limit $(CLOCK_OFFSET_LIMIT) --out $(3)

.PHONY: clock-checks clock-checks-chan clock-checks-top clock-checks-block clock-checks-top-cts
.PHONY: offset-table clock-checks-bad-case

clock-checks-chan:
	@mkdir -p $(CLOCK_RESULTS)
	@$(call clock_level,rlc_chan,$(CLOCK_NETLIST_rlc_chan),$(CLOCK_SPEF_rlc_chan),extracted,$(CLOCK_RESULTS))

clock-checks-top:
	@mkdir -p $(CLOCK_RESULTS)
	@$(call clock_level,rlc_top,$(CLOCK_NETLIST_rlc_top),$(CLOCK_SPEF_rlc_top),extracted,$(CLOCK_RESULTS))

clock-checks-block:
	@$(call clock_block,$(CLOCK_RESULTS),$(CLOCK_RESULTS),$(CLOCK_RESULTS)/block.txt)

# Run both levels and their sums, go on past a failure and count the failures
clock-checks:
	@passed=0; failed=0; \
	for target in clock-checks-chan clock-checks-top clock-checks-block; do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$target: FAIL"; fi; \
	done; \
	echo "clock-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Measure the top at its clock-tree stage, before it is routed
# The netlist is written from the stage's database and the parasitics are estimated from the
# placement, so these figures only foretell the final ones.
CLOCK_STAGE = $(CLOCK_WORK)/cts
CLOCK_STAGE_DB = $(rlc_top_RESULTS)/4_cts.odb
clock-checks-top-cts:
	@mkdir -p $(CLOCK_STAGE) $(CLOCK_RESULTS)/cts
	rm -f $(CLOCK_STAGE)/rlc_top.v $(CLOCK_STAGE)/rlc_top.spef
	STAGE_DB=$(abspath $(CLOCK_STAGE_DB)) STAGE_NETLIST=$(abspath $(CLOCK_STAGE)/rlc_top.v) \
	  STAGE_SPEF=$(abspath $(CLOCK_STAGE)/rlc_top.spef) STAGE_LIBS="$(abspath $(call clock_libs_rlc_top,slow))" \
	  $(call flow_script,flow/rlc_top/config.mk,$(CLOCK_STAGE)/orfs,$(rlc_top_FLOW_SDC),scripts/clock_stage_netlist.tcl,clock_stage)
	@test -s $(CLOCK_STAGE)/rlc_top.v && test -s $(CLOCK_STAGE)/rlc_top.spef \
	  || { echo "clock-checks-top-cts: no netlist or parasitics written from $(CLOCK_STAGE_DB)"; exit 1; }
	@status=0; \
	($(call clock_level,rlc_top,$(CLOCK_STAGE)/rlc_top.v,$(CLOCK_STAGE)/rlc_top.spef,estimated from the placement of the clock-tree stage,$(CLOCK_RESULTS)/cts)) || status=1; \
	$(call clock_block,$(CLOCK_RESULTS),$(CLOCK_RESULTS)/cts,$(CLOCK_RESULTS)/cts/block.txt) || status=1; \
	exit $$status

# Write the offset table from the list and the clock runs
# CLOCK_TABLE_TOP=cts takes the top's figures from its clock-tree stage while it is not routed.
CLOCK_TABLE_TOP ?= final
CLOCK_TABLE_TOP_RESULTS = $(if $(filter cts,$(CLOCK_TABLE_TOP)),$(CLOCK_RESULTS)/cts,$(CLOCK_RESULTS))
offset-table:
	python3 scripts/offset_table.py --offsets $(CLOCK_OFFSETS) --chan $(CLOCK_RESULTS) --top $(CLOCK_TABLE_TOP_RESULTS) \
	  --corners "$(CLOCK_CORNERS)" --core-limit $(CLOCK_CORE_LIMIT) --offset-limit $(CLOCK_OFFSET_LIMIT) \
	  --output doc/offsets.rst --out $(CLOCK_RESULTS)/offset_table.txt

# Run the checks on small designs and edited results, each of which they must pass or fail
clock-checks-bad-case:
	@mkdir -p $(CLOCK_RESULTS)/cases
	python3 tests/cases/clock_cases.py --slow-libs "$(call clock_kit,SS) $(CLOCK_NLDM)/fakeregfile_128x64.lib" \
	  --out $(CLOCK_RESULTS)/cases
