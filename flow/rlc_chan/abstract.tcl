# Abstract of the partition

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write nominal views
# The top's constraints derate the partition's arcs like any cell's, so the views leave out the
# partition's own 5% derates, which would count twice there. The SRAMs keep their 10%.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Time the partition as built
# A routed partition is extracted and timed with its clock tree. A placed one, for a trial of
# the top only, is timed on estimated wires with ideal clocks.
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  source $::env(PROJECT_DIR)/tools/extract.tcl
} else {
  estimate_parasitics -placement
}

# Write the timing view
# Each session loads one corner, so that each view gets its own clock-to-output.
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $::env(VIEW_DIR)/rlc_chan_$corner.lib

# Write the layout view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rlc_chan.lef
}
