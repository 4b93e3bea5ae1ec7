# Hold repair with the delay cells

# Repair hold with the delay cells, at the ends that miss the margin only
# By default the repair also pads ends that already meet the margin: at the partition's global
# route it added 1,430 buffers for 77 ends under the margin, and at the top's 3,830 for 425.
proc hold_repair {} {
  unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
  repair_timing_helper -hold -hold_missed_only
  set_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
}
