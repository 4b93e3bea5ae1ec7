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
# The reader only warns where the file names a net or pin that the netlist lacks, so any
# warning counts as a mismatch.
proc read_parasitics {file args} {
  set source [expr {[llength $args] ? "$file for [lindex $args end]" : $file}]
  say "reading $source"
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "can't read $source: $message"
  }
  set warnings [lsearch -all -inline -nocase [split $text "\n"] *warning*]
  if {[llength $warnings] > 0} {
    stop "$source gave [llength $warnings] warnings, such as: [lindex $warnings 0]"
  }
}
if {$spef ne ""} {
  read_parasitics $spef
}
foreach instance $part_instances {
  read_parasitics $part_spef -path $instance
}

# Find the worst path of a set of ports
proc worst_path {delay direction ports} {
  set found [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    return [list none none]
  }
  set path [lindex $found 0]
  set pin [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
  return [list [format %.2f [get_property $path slack]] [get_full_name $pin]]
}

# Time each port group
# A group is a name and comma-separated port patterns. Its inputs and outputs are timed apart.
set table [open $::env(HANDOFF_TABLE).new w]
puts $table "group\tkind\tslack_ps\tport"
foreach entry $::env(HANDOFF_GROUPS) {
  lassign [split $entry :] group patterns
  foreach {side direction port_direction} {inputs from input outputs to output} {
    set ports [get_ports -quiet [split $patterns ,] -filter "direction == $port_direction"]
    if {[llength $ports] == 0} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      lassign [worst_path $delay $direction $ports] slack port
      say "$group $side $check: worst slack $slack ps at $port over [llength $ports] ports"
      puts $table "$group $side\t$check\t$slack\t$port"
    }
  }
}
close $table
file rename -force $::env(HANDOFF_TABLE).new $::env(HANDOFF_TABLE)
say "PASS"
exit 0
