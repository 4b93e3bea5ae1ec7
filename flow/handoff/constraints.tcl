# Plain hand-off constraints of one level, mode and corner, and their port slack

set kind $::env(HANDOFF_KIND)
set level $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set sdc $::env(FLOW_SDC_FILE)
set label "$level $mode $corner $kind"

proc say {text} {
  puts "handoff_constraints: $::label: $text"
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
foreach file [concat $libs $netlists [list $sdc $spef] $part_spef] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Check that the plain constraints need nothing but a timer
# The session must not hold the sign-off procedure, and the file may source nothing that could
# bring it in.
proc check_plain {} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
      stop "the session has the command $command"
    }
  }
}
if {$kind eq "plain"} {
  check_plain
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {(^|[;\[\{])\s*source\M} $text]} {
    stop "$sdc sources another file"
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

proc read_level_parasitics {} {
  read_parasitics $::spef
  foreach instance $::part_instances {
    read_parasitics $::part_spef -path $instance
  }
}

# Read the plain constraints, then the parasitics
# The file propagates its own clocks.
if {$kind eq "plain"} {
  if {[catch {read_sdc $sdc} message]} {
    stop "can't read $sdc: $message"
  }
  check_plain
  read_level_parasitics
}

# Read the project's constraints with the clock tree built, as sign-off does
# The parasitics come first, so that the mean arrival and its reference register are those of the
# routed layout. They are read again after the constraints, because once a constraint has asked
# for an arrival the timer keeps each net's reduced model, which the later port loads miss.
if {$kind eq "project"} {
  read_level_parasitics
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    stop "can't read $sdc: $message"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_level_parasitics
}

# Time each port group
write_port_table $::env(HANDOFF_TABLE) $::env(HANDOFF_GROUPS)
if {$kind eq "plain"} {
  say "PASS"
  exit 0
}

# Time each port group again without clock reconvergence pessimism removal
# An output timed against a reference register earns a credit for the clock path that its launching
# register shares with that register. A virtual clock shares no path, so the plain constraints
# match these figures, and the figures above only up to that credit.
sta::set_crpr_enabled 0
say "timing again without the credit of shared clock paths"
write_port_table $::env(HANDOFF_UNSHARED_TABLE) $::env(HANDOFF_GROUPS)
sta::set_crpr_enabled 1

# Find the reference register of each clock in the constraints as the timer holds them
set written $::env(HANDOFF_PLAIN_SDC)
set effective [file rootname $::env(HANDOFF_TABLE)].effective.sdc
write_sdc $effective
set handle [open $effective]
set effective_text [read $handle]
close $handle
set references {}
foreach line [split $effective_text "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}

# Measure the early and late arrival at each reference register
# Only the rising edge counts, since every register behind a reference launches on it.
set arrivals {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    stop "$clock has [dict size $pins] reference registers: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no clock arrival at $pin"
  }
  dict set arrivals $clock [list [format %.2f $early] [format %.2f $late] $pin]
  say "$clock arrives at $pin from $early to $late ps"
}

# Take the clocks, periods and held pins from the constraints as read
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [format %g [get_property $clock period]]
}
set cases {}
foreach line [split $effective_text "\n"] {
  if {[string match "set_case_analysis *" $line]} {
    lappend cases $line
  }
}
foreach name {resets_held scan_input_delay scan_output_delay} {
  if {![info exists ::$name]} {
    stop "the constraints set no $name"
  }
}

# Write the plain constraints line by line
set lines {}
proc emit {args} {
  foreach text $args {
    lappend ::lines $text
  }
}

# Break a comment into lines of at most 100 characters
proc comment {text} {
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 100} {
      emit $line
      set line "#"
    }
    append line " $word"
  }
  emit $line
}

# A clock that reaches no register of this level keeps its pin edge as the reference
proc ports_of {clock} {
  if {![dict exists $::arrivals $clock]} {
    return $clock
  }
  return "${clock}_ports"
}
proc port_clock {clock} {
  if {![dict exists $::arrivals $clock]} {
    stop "the constraints time no port from the mean arrival of $clock"
  }
  lassign [dict get $::arrivals $clock] early late
  set name [ports_of $clock]
  emit "create_clock -name $name -period [dict get $::periods $clock]" \
    "set_clock_latency -source -min $early \[get_clocks $name\]" \
    "set_clock_latency -source -max $late \[get_clocks $name\]"
}

# Header
set titles {func "functional mode" shift "scan shift mode"}
set level_titles {rlc_chan "Channel partition" rlc_top "Lookup controller top level"}
emit "# [dict get $level_titles $level], [dict get $titles $mode], $corner corner"
comment "Taken at commit $::env(HANDOFF_COMMIT) from $::env(HANDOFF_RUN), timed at $corner with sign-off's\
  parasitics $::env(HANDOFF_EXTRACTION) and the clocks propagated ($::env(HANDOFF_LOG))."
comment "Mean clock arrival at the registers, as the early and late arrival at each clock's reference register (ps):"
dict for {clock figures} $arrivals {
  lassign $figures early late pin
  emit "#   $clock: $early early, $late late, at $pin"
}
emit ""

# Clocks
emit "# Create clocks"
foreach clock [dict keys $periods] {
  emit "create_clock -name $clock -period [dict get $periods $clock] \[get_ports $clock\]"
}
emit "set_propagated_clock \[get_clocks {[dict keys $periods]}\]" ""
emit "# Create a port clock for each clock that times ports from its mean arrival" \
  "# Each one starts as its clock reaches the reference register, early and late, derates included." \
  "# The latency is a source latency, so that a timer keeps it once the clocks are propagated."
dict for {clock figures} $arrivals {
  port_clock $clock
}
emit ""

# Held pins
if {$mode eq "shift"} {
  emit "# Hold the scan flops' SE pins, test_mode and the raw resets at 1, since this mode only shifts the chains" \
    "# Hold the clock gates' test pins at 0 in the timer, because a case value of 1 there disables the gate's arc" \
    "# for the rising clock and leaves the registers behind it untimed. The gate keeps that arc with 0."
} else {
  emit "# Hold scan_en and test_mode at 0, since the functional mode never shifts the chains"
}
emit {*}$cases ""

# Uncertainty
# A port clock takes its clock's uncertainty, which the outputs' checks against it use.
proc uncertainty {title clocks setup hold} {
  set all {}
  foreach clock $clocks {
    lappend all $clock
    if {[dict exists $::arrivals $clock]} {
      lappend all [ports_of $clock]
    }
  }
  emit "# $title" \
    "set_clock_uncertainty -setup $setup \[get_clocks {$all}\]" \
    "set_clock_uncertainty -hold $hold \[get_clocks {$all}\]" ""
}
uncertainty "Core clock" core_clk 27 8
if {$level eq "rlc_chan"} {
  uncertainty "PHY clock" phy_clk 56 8
} else {
  uncertainty "PHY clocks" {phy_clk0 phy_clk1 phy_clk2 phy_clk3} 56 8
}

# Derates, drivers and loads
emit "# Derate cells and nets" \
  "set_timing_derate -early 0.95 -cell_delay" \
  "set_timing_derate -late 1.05 -cell_delay" \
  "set_timing_derate -early 0.95 -net_delay" \
  "set_timing_derate -late 1.05 -net_delay" ""
emit "# Derate the SRAMs by 10%, because their Liberty views are typical only"
set srams [expr {$level eq "rlc_chan" ? {fakeregfile_128x64 fakeram7_64x256} : {fakeregfile_128x64}}]
foreach sram $srams {
  emit "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */$sram\]" \
    "set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */$sram\]"
}
emit "" "# Drive and load every port" \
  "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs\]" \
  "set_load 5 \[all_outputs\]" ""

# Set one budget on a set of ports: command, clock, largest delay, ports
proc budget {command clock delay ports} {
  emit "$command -clock $clock -max $delay $ports" \
    "$command -clock $clock -min 0 $ports"
}

# Interfaces of the partition
if {$level eq "rlc_chan"} {
  set core [ports_of core_clk]
  emit "# Request port" \
    "set request_inputs \[get_ports {rq_valid rq_lane rq_op rq_tag rq_slot rq_index rq_reg rq_data}\]"
  budget set_input_delay $core 360 {$request_inputs}
  budget set_output_delay $core 450 {[get_ports rq_ready]}
  emit "" "# Result ports" \
    "set result_outputs \[get_ports {rs0_valid rs0_data rs0_tag rs0_slot rs0_status rs0_credit" \
    "                               rs1_valid rs1_data rs1_tag rs1_slot rs1_status rs1_credit}\]" \
    "set result_ready \[get_ports {rs0_ready rs1_ready}\]"
  budget set_output_delay $core 500 {$result_outputs}
  budget set_input_delay $core 450 {$result_ready}
  if {$::phy_from_pin} {
    set phy_edge phy_clk
    emit "" "# PHY port, timed from the phy_clk pin edge"
  } else {
    set phy_edge [ports_of phy_clk]
    emit "" "# PHY port, timed from the mean arrival like the other ports, since it carries nothing while the chains shift"
  }
  emit "set phy_inputs \[get_ports {dfi_rddata_valid dfi_rddata}\]" \
    "set phy_outputs \[get_ports {dfi_cmd0_valid dfi_cmd0_write dfi_cmd0_bank dfi_cmd0_addr" \
    "                            dfi_cmd1_valid dfi_cmd1_bank dfi_wrdata}\]"
  budget set_input_delay $phy_edge 790 {$phy_inputs}
  budget set_output_delay $phy_edge 745 {$phy_outputs}
  if {!$::resets_held} {
    emit "" "# Bound the raw resets to one core period, because they have no clock of their own" \
      "set_max_delay -ignore_clock_latency 900 -from \[get_ports {core_rst_n phy_rst_n}\]" \
      "# Drop hold on the raw resets, since they change at any time and the synchronizers take them" \
      "set_false_path -hold -from \[get_ports {core_rst_n phy_rst_n}\]"
  }
  emit "" "# Crossings between the core and PHY clocks, port clocks included" \
    "set core_clocks \[get_clocks {core_clk $core}\]" \
    "set phy_clocks \[get_clocks {phy_clk [ports_of phy_clk]}\]" \
    "# Bound pointers and words from core_clk to 800 ps, so that two pointer values never meet" \
    "set_max_delay -ignore_clock_latency 800 -from \$core_clocks -to \$phy_clocks" \
    "# Drop hold from core_clk to phy_clk, since the two clocks keep no phase" \
    "set_false_path -hold -from \$core_clocks -to \$phy_clocks" \
    "# Bound pointers and words from phy_clk to one core period" \
    "set_max_delay -ignore_clock_latency 900 -from \$phy_clocks -to \$core_clocks" \
    "# Drop hold from phy_clk to core_clk, since the two clocks keep no phase" \
    "set_false_path -hold -from \$phy_clocks -to \$core_clocks" ""
  emit "# Scan ports" \
    "# Chains 0 to 5 run on core_clk and chains 6 and 7 on phy_clk."
  foreach {clock chains} {core_clk {0 1 2 3 4 5} phy_clk {6 7}} {
    set inputs [lmap chain $chains { string cat "scan_in\[$chain\]" }]
    set outputs [lmap chain $chains { string cat "scan_out\[$chain\]" }]
    budget set_input_delay [ports_of $clock] $::scan_input_delay "\[get_ports {[join $inputs]}\]"
    budget set_output_delay [ports_of $clock] $::scan_output_delay "\[get_ports {[join $outputs]}\]"
  }
  if {$mode eq "shift"} {
    emit "# Give scan_en the budget of the scan inputs, since the tester drives it like them"
    budget set_input_delay [ports_of core_clk] $::scan_input_delay {[get_ports scan_en]}
  }
}

# Interfaces of the top level
if {$level eq "rlc_top"} {
  set core [ports_of core_clk]
  emit "# Request lanes" \
    "set lane_inputs \[get_ports {req0_valid req0_data req1_valid req1_data}\]" \
    "set lane_ready \[get_ports {req0_ready req1_ready}\]"
  budget set_input_delay $core 405 {$lane_inputs}
  budget set_output_delay $core 450 {$lane_ready}
  emit "" "# Result lanes" \
    "set result_outputs \[get_ports {res0_valid res0_data res0_tag res0_status" \
    "                               res1_valid res1_data res1_tag res1_status}\]" \
    "set result_ready \[get_ports {res0_ready res1_ready}\]"
  budget set_output_delay $core 450 {$result_outputs}
  budget set_input_delay $core 405 {$result_ready}
  emit "" "# PHY ports, each timed from its own phy_clkN pin edge"
  foreach channel {0 1 2 3} {
    set inputs "dfi${channel}_rddata_valid dfi${channel}_rddata"
    set outputs "dfi${channel}_cmd0_valid dfi${channel}_cmd0_write dfi${channel}_cmd0_bank dfi${channel}_cmd0_addr\
      dfi${channel}_cmd1_valid dfi${channel}_cmd1_bank dfi${channel}_wrdata"
    budget set_input_delay phy_clk$channel 750 "\[get_ports {$inputs}\]"
    budget set_output_delay phy_clk$channel 660 "\[get_ports {[join $outputs]}\]"
  }
  if {!$::resets_held} {
    emit "" "# Bound the raw resets to one core period, because they have no clock of their own" \
      "set raw_resets \[get_ports {core_rst_n phy_rst_n0 phy_rst_n1 phy_rst_n2 phy_rst_n3}\]" \
      "set_max_delay -ignore_clock_latency 900 -from \$raw_resets" \
      "# Drop hold on the raw resets, since they change at any time and the synchronizers take them" \
      "set_false_path -hold -from \$raw_resets"
  }
  emit "" "# Scan ports" \
    "# Chains 0 to 3 are the top's own, on core_clk. Chains 4 + 8N to 11 + 8N are chains 0 to 7" \
    "# of partition N, whose last two run on phy_clkN."
  set chains {0 1 2 3 4 5 6 7 8 9 12 13 14 15 16 17 20 21 22 23 24 25 28 29 30 31 32 33}
  set inputs [lmap chain $chains { string cat "scan_in\[$chain\]" }]
  set outputs [lmap chain $chains { string cat "scan_out\[$chain\]" }]
  budget set_input_delay $core $::scan_input_delay "\[get_ports {[join $inputs]}\]"
  budget set_output_delay $core $::scan_output_delay "\[get_ports {[join $outputs]}\]"
  foreach channel {0 1 2 3} {
    set first [expr {10 + 8 * $channel}]
    set second [expr {11 + 8 * $channel}]
    budget set_input_delay [ports_of phy_clk$channel] $::scan_input_delay "\[get_ports {scan_in\[$first\] scan_in\[$second\]}\]"
    budget set_output_delay [ports_of phy_clk$channel] $::scan_output_delay "\[get_ports {scan_out\[$first\] scan_out\[$second\]}\]"
  }
  if {$mode eq "shift"} {
    emit "# Give scan_en the budget of the scan inputs, since the tester drives it like them"
    budget set_input_delay $core $::scan_input_delay {[get_ports scan_en]}
  }
}

# Write the file whole
file mkdir [file dirname $written]
set handle [open $written.new w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $written.new $written
say "wrote $written"
say "PASS"
exit 0
