# Scan shift simulation

include tools/scan_sim.mk

# Final netlists and the chain reports of the order after the clock tree
SCAN_CHAN_NETLIST ?= build/rlc_chan/final/rlc_chan.v
SCAN_TOP_NETLIST ?= build/rlc_top/final/rlc_top.v
SCAN_CHAN_REPORT ?= build/rlc_chan/cts/scan_chains.rpt
SCAN_TOP_REPORT ?= build/rlc_top/cts/scan_chains.rpt

# Commands of the two levels
scan_sim_chan = SCAN_SIMULATOR="$(SCAN_SIMULATOR)" scripts/scan_shift_sim.sh --top rlc_chan \
  --netlist $(SCAN_CHAN_NETLIST) --report rlc_chan=$(SCAN_CHAN_REPORT) --work build/scan/rlc_chan
scan_sim_top = SCAN_SIMULATOR="$(SCAN_SIMULATOR)" scripts/scan_shift_sim.sh --top rlc_top \
  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHAN_NETLIST) \
  --report rlc_top=$(SCAN_TOP_REPORT) --report rlc_chan=$(SCAN_CHAN_REPORT) --work build/scan/rlc_top

.PHONY: scan-sim scan-sim-chan scan-sim-top scan-sim-bad-case

# Run the levels one after the other, so that the simulation keeps to its four threads
scan-sim:
	$(scan_sim_chan)
	$(scan_sim_top)

scan-sim-chan:
	$(scan_sim_chan)

scan-sim-top:
	$(scan_sim_top)

scan-sim-bad-case:
	SCAN_SIMULATOR="$(SCAN_SIMULATOR)" tests/cases/shift_cases.sh \
	  --chan-netlist $(SCAN_CHAN_NETLIST) --chan-report $(SCAN_CHAN_REPORT) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT) --out build/scan/cases
