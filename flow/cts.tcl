# Repair after the clock tree

# Repair against the built tree
# The constraints are read again with the tree marked built, so that the port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# Repair hold with the delay cells
unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
detailed_placement
