# Repair after the clock tree

# Repair against the built tree
# The constraints are read again with the tree marked built, so that the port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by the built tree
if { $::env(SCAN_ORDER_BY_GATE) } {
  source $::env(PROJECT_DIR)/flow/cts_scan_chains.tcl
  estimate_parasitics -placement
}

# Repair setup
repair_timing_helper -setup

# Repair hold with the delay cells
source $::env(PROJECT_DIR)/tools/hold_repair.tcl
hold_repair
detailed_placement
