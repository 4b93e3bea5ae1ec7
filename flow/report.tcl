# Timing and size of a level at one stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Take the wires as the stage has them
# Before the tree the clocks are ideal. From the tree on they are propagated.
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
set out $::env(REPORT_DIR)

# Check the routed wires before extraction
# Extraction refuses a layout with shorts, so the router's checks come first and their counts
# stand in the figures even when extraction then stops the report.
set routing_figures {}
if {$::env(REPORT_WIRES) eq "extraction"} {
  drt::check_drc -output_file $out/drc.rpt
  set drc_count [regexp -all -line {^\s*violation type:} [read [open $out/drc.rpt]]]
  source $::env(PROJECT_DIR)/tools/wiring.tcl
  set routed [design_is_routed]
  set routing_figures [list "router violations $drc_count" "wiring faults $wiring_faults" "routed $routed"]
  set partial [open $out/routing.txt w]
  puts $partial [join $routing_figures \n]
  close $partial
}

switch $::env(REPORT_WIRES) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { source $::env(PROJECT_DIR)/tools/extract.tcl }
}

# Report the worst paths
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/hold_$corner.rpt
}

# Report slack by clock
proc clock_slack {delay corner clock} {
  set wns ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to $clock -group_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list $wns $tns]
}
set figures [open $out/figures.txt w]
foreach corner $::env(CORNERS) {
  foreach {kind delay} {setup max hold min} {
    foreach clock [all_clocks] {
      lassign [clock_slack $delay $corner $clock] wns tns
      puts $figures [format "%s %s %s wns %.1f tns %.1f" $corner $kind [get_name $clock] $wns $tns]
    }
  }
}

# Group the failing endpoints
set groups [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr levels
    }
  }
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]} start
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} end
  set key "$start -> $end"
  dict incr groups $key
  if {![dict exists $worst $key]} {
    dict set worst $key [format "%.1f %d" [get_property $path slack] $levels]
  }
}
set failing [open $out/failing.txt w]
puts $failing "endpoints  worst_slack  levels  start -> end"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  lassign [dict get $worst $key] slack levels
  puts $failing [format "%9d  %11s  %6s  %s" $count $slack $levels $key]
}
close $failing

# Count cells and thresholds
set block [ord::get_db_block]
set counts [dict create]
set area 0.0
set cells 0
set macro_area 0.0
set barred 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  # Pass the clock gates, scan flops and hold repair's delay cells, which the flow places itself
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]] && ![regexp {^(ICG|SDFH)} [$master getName]] &&
        [lsearch -exact $::env(HOLD_REPAIR_CELLS) [$master getName]] < 0} {
      incr barred
      break
    }
  }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $figures [format "cells %d area %.0f macros %.0f rows %.0f utilization %.1f" $cells $area $macro_area \
  $row_area [expr {100.0 * $area / $row_area}]]
puts $figures "barred cells $barred"
dict for {vt count} $counts {
  puts $figures [format "threshold %s cells %d share %.1f" $vt $count [expr {100.0 * $count / $cells}]]
}
foreach line $routing_figures {
  puts $figures $line
}
close $figures
puts [read [open $out/figures.txt]]
