# Checks of the targets that sign-off does not measure

CHECKS = build/checks

# Liberty files of one corner, FF or SS, in the three thresholds that the flow uses
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach vt,L R SL,$(NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# Timing views of each level
# The SRAMs have typical views only, which both corners take.
rlc_chan_FAST_LIBS = $(call kit_libs,FF) $(foreach macro,$(rlc_chan_MACROS),$(NLDM)/$(macro).lib)
rlc_chan_SLOW_LIBS = $(call kit_libs,SS) $(foreach macro,$(rlc_chan_MACROS),$(NLDM)/$(macro).lib)
rlc_top_FAST_LIBS = $(call kit_libs,FF) $(foreach macro,$(rlc_top_MACROS),$(NLDM)/$(macro).lib) $(ABSTRACT)/rlc_chan_fast.lib
rlc_top_SLOW_LIBS = $(call kit_libs,SS) $(foreach macro,$(rlc_top_MACROS),$(NLDM)/$(macro).lib) $(ABSTRACT)/rlc_chan_slow.lib
rlc_top_CHECK_LEFS = $(ABSTRACT)/rlc_chan.lef

# Hold at FF and setup at SS of one level in one mode, on the final netlist and its parasitics
CHECK_THREADS = 4
hold_check = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_TOP=$(1) CHECK_NETLIST=build/$(1)/final/$(1).v \
  CHECK_SPEF=$($(1)_RESULTS)/6_final.spef CHECK_SDC=constraints/$(1)/$(2).sdc \
  CHECK_FAST_LIBS="$($(1)_FAST_LIBS)" CHECK_SLOW_LIBS="$($(1)_SLOW_LIBS)" CHECK_OUT=$(CHECKS)/timing_$(1)_$(2).txt \
  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/hold_check.tcl

# Cells of one level: hold-buffer area, SLVT share and the names of the hold buffers
# Every stage log counts, because hold repair runs in several stages.
cell_check = python3 scripts/cell_report.py build/$(1)/final/$(1).def $(addprefix --lef ,$($(1)_CHECK_LEFS)) \
  --max-hold-pct 7 --max-slvt-pct 28 $(addprefix --hold-log ,$(wildcard build/$(1)/orfs/logs/asap7/$(1)/base/[0-9]_*.log)) \
  --out $(CHECKS)/cells_$(1).txt

.PHONY: checks check-cells-chan check-cells-top check-utilization check-timing check-timing-chan check-timing-top check-ir
check-cells-chan:
	@mkdir -p $(CHECKS)
	$(call cell_check,rlc_chan)

check-cells-top:
	@mkdir -p $(CHECKS)
	$(call cell_check,rlc_top)

# The partition's cells and SRAMs at the floorplan, each scan flop at the size of the flop it replaced
check-utilization:
	@mkdir -p $(CHECKS)
	python3 scripts/cell_report.py build/rlc_chan/floorplan/rlc_chan.def --util-pct 62 --util-tol 2 \
	  --util-basis synthesized --out $(CHECKS)/utilization_rlc_chan.txt

# Run one timing session at a time, since each takes up to 4 GB
check-timing-chan:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call hold_check,rlc_chan,func) || status=1; \
	$(call hold_check,rlc_chan,shift) || status=1; \
	exit $$status

check-timing-top:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(call hold_check,rlc_top,func) || status=1; \
	$(call hold_check,rlc_top,shift) || status=1; \
	exit $$status

check-timing:
	@status=0; \
	$(MAKE) --no-print-directory check-timing-chan || status=1; \
	$(MAKE) --no-print-directory check-timing-top || status=1; \
	exit $$status

# Static drop of each rail, partition and top added, from the sign-off runs' reports
SIGNOFF_REPORTS ?= build/signoff
check-ir:
	@mkdir -p $(CHECKS)
	python3 scripts/ir_sum.py $(SIGNOFF_REPORTS)/rlc_chan/report.json $(SIGNOFF_REPORTS)/rlc_top/report.json \
	  --out $(CHECKS)/ir_sum.txt

# Run every check, go on past a failure and count the failures
CHECK_TARGETS = check-cells-chan check-cells-top check-utilization check-timing-chan check-timing-top check-ir
checks:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$target: FAIL"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad inputs, each of which a check must fail
.PHONY: check-cases
check-cases:
	@mkdir -p $(CHECKS)/cases
	@status=0; \
	python3 tests/cases/cell_report_cases.py --out $(CHECKS)/cases/cell_report || status=1; \
	python3 tests/cases/ir_sum_cases.py --out $(CHECKS)/cases/ir_sum || status=1; \
	python3 tests/cases/hold_cases.py --fast-libs "$(call kit_libs,FF)" --slow-libs "$(call kit_libs,SS)" \
	  --out $(CHECKS)/cases/hold || status=1; \
	exit $$status
