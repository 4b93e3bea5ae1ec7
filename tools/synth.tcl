# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the slow corner's libraries
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# Bar flops without scan twins
set_dont_use $::env(SYNTH_DONT_USE)

# Gate the clock of register groups that share an enable
# A held flop's clock pin draws 1.34 uW on the workload against 0.12 uW behind a closed gate, and
# an ICGx1 draws about half a flop's clock power. Groups of 8 bits and more pay for the gate, its
# enable logic and its branch of the clock tree; smaller ones keep their multiplexers. Without a
# limit of 64 bits a gate, the gate's drive split the partition's 5,666 gated bits over 782 gates.
if {$::env(SYNTH_CLOCK_GATING)} {
  unset_dont_use ICGx1_ASAP7_75t_L
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64
}

# Keep every source register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# Allow wide register arrays
set_memory_limit 65536

# Read the design
read_rtl -top $top -unit_per_file -ignore_assertions {*}$::env(SYNTH_SOURCES)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the placed clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# Synthesize and write
# The inner stages guide the equivalence check and leave the netlist as it is.
set stage_options {}
if {[info exists ::env(SYNTH_STAGES_DIR)]} {
  set stage_options [list -stages $::env(SYNTH_STAGES_DIR)]
}
synthesize -effort high {*}$stage_options
if {[info exists ::env(SYNTH_STAGES_DIR)]} {
  write_hints $::env(SYNTH_STAGES_DIR)
}
report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/$top.v

# Count cells and thresholds
set cells 0
set flops 0
set area 0.0
set thresholds [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  incr cells
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  if {[string match DFF* $kind]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $kind -> vt]} {
    dict incr thresholds $vt
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "cells %d area %.0f flops %d" $cells $area $flops]
dict for {vt count} $thresholds {
  puts $summary [format "threshold %s cells %d share %.1f" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary
