# Repair of the routed level on the router

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Keep the route before repair
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Repair setup and hold on extracted wires, padding only the hold ends that miss the margin
# Hold at the SRAM inputs is missed by up to 20 ps after routing, because the macros ask for
# 50 ps of hold and the repairs before routing judged them on estimated wires.
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -hold_args -hold_missed_only -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Save the repaired route
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
