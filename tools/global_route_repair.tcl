# Repair on the global routes

source $::env(PROJECT_DIR)/tools/hold_repair.tcl

# Repair slew, capacitance and length
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup, then hold with the delay cells
# The stock step repairs both in one call, which pads ends that meet the hold margin and takes
# plain buffers for hold.
estimate_parasitics -global_routing
repair_timing_helper -setup
hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
