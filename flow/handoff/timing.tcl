# Port slack of one level at one corner

set kind $::env(HANDOFF_KIND)
set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set label "$::env(DESIGN_NAME) $corner $kind"

proc say {text} {
  puts "handoff_timing: $::label: $text"
  flush stdout
}

proc stop {text} {
  say "$text: FAIL"
  exit 1
}
source [file join [file dirname [info script]] session.tcl]

# Check that every input exists
set libs [concat $::env(HANDOFF_[string toupper $corner]_LIBS) $::env(HANDOFF_EXTRA_LIBS)]
set netlists $::env(HANDOFF_NETLISTS)
set spef $::env(HANDOFF_SPEF)
set part_spef $::env(HANDOFF_PART_SPEF)
set part_instances $::env(HANDOFF_PART_INSTANCES)
set inputs [concat $libs $netlists [list $::env(FLOW_SDC_FILE)]]
foreach file [concat $spef $part_spef] {
  lappend inputs $file
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the corner's libraries and link the netlists
suppress_msg 1212 1111 1140 1010 198
say "reading [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  say "reading $netlist"
  read_verilog $netlist
}
if {[catch {link_design $top} message]} {
  stop "link failed: $message"
}

# Read the functional constraints as the views were written
# The ports have no driving cells, the clocks are propagated from their pins, and cells and
# nets are nominal apart from the SRAMs' 10%. Port delays count from the clock pin edge,
# because the mean arrival at the registers is unknown to a view.
set ::env(WRITING_VIEWS) 1
if {[catch {read_sdc $::env(FLOW_SDC_FILE)} message]} {
  stop "can't read $::env(FLOW_SDC_FILE): $message"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Read the parasitics of each level
if {$spef ne ""} {
  read_parasitics $spef
}
foreach instance $part_instances {
  read_parasitics $part_spef -path $instance
}

# Time each port group
write_port_table $::env(HANDOFF_TABLE) $::env(HANDOFF_GROUPS)
say "PASS"
exit 0
