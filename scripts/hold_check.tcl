# Hold at FF and setup at SS of one level in one mode

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set out [open $::env(CHECK_OUT) w]
set failures 0

proc say {text} {
  puts "hold_check: $text"
  puts $::out "hold_check: $text"
  flush stdout
  flush $::out
}

proc stop {text} {
  say "$::level $::mode: $text: FAIL"
  say "$::level $::mode: FAIL"
  close $::out
  exit 1
}

proc run {args} {
  if {[catch {uplevel #0 $args} message]} {
    stop "[lindex $args 0] failed: $message"
  }
}

# Check that every input exists
foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) \
                $::env(CHECK_FAST_LIBS) $::env(CHECK_SLOW_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {[llength $::env(CHECK_FAST_LIBS)] == 0 || [llength $::env(CHECK_SLOW_LIBS)] == 0} {
  stop "no Liberty files for a corner"
}

# Read the libraries of both corners
# The kit's libraries warn of output timing groups and of arcs that the other corner lacks, both
# corners read the same SRAM views, and the core and PHY clocks share no period. None of that
# changes a slack, so those messages are off.
suppress_msg 1212 1111 1140 1010
define_corners ss ff
say "$level $mode: reading [llength $::env(CHECK_SLOW_LIBS)] SS and [llength $::env(CHECK_FAST_LIBS)] FF Liberty files"
foreach lib $::env(CHECK_SLOW_LIBS) {
  run read_liberty -corner ss $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  run read_liberty -corner ff $lib
}

# Read the netlist and its parasitics
say "$level $mode: reading $::env(CHECK_NETLIST)"
run read_verilog $::env(CHECK_NETLIST)
run link_design $::env(CHECK_TOP)

# Refuse cells without a timing view, which the link keeps as black boxes
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes] > 0} {
  stop "[llength $boxes] cells have no timing view, such as [lindex $boxes 0]"
}
say "$level $mode: reading $::env(CHECK_SPEF)"
run read_spef -corner ss $::env(CHECK_SPEF)
run read_spef -corner ff $::env(CHECK_SPEF)

# Find the loaded nets that the parasitics leave out
# Unused outputs, such as an adder's carry or a spare SRAM bit, have no net and need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  stop "can't read the parasitic annotation report"
}
set missing {}
foreach line [split $text "\n"] {
  if {[regexp {^Found} $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "can't find the unannotated driver [string trim $line]"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set loads [lmap other [get_pins -of_objects $net] {expr {[$other is_load] ? 1 : 0}}]
  if {1 in $loads || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend missing [get_full_name $net]
  }
}
say "$level $mode: [llength $missing] loaded nets without parasitics, $listed unannotated drivers in all"
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
}

# Read the mode's constraints with the clock tree marked built
# The port budgets then refer to the mean clock arrival at the registers, as in sign-off.
set ::clock_tree_built 1
say "$level $mode: reading $::env(CHECK_SDC)"
run read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  stop "the constraints create no clock"
}

# Find the register clock pins that no rising clock edge reaches
# A case value that holds a clock gate's test or enable pin at 1 disables the gate's arc for the
# rising clock, and the timer then checks nothing at the registers behind the gate. Every clock
# pin of a register, an SRAM or a partition view must have a rising arrival in every mode.
set clock_ports [dict create]
set clock_pins {}
foreach cell [get_cells -hierarchical *] {
  set library_cell [$cell liberty_cell]
  if {$library_cell eq "NULL" || $library_cell eq ""} {
    continue
  }
  set reference [get_property $cell ref_name]
  if {![dict exists $clock_ports $reference]} {
    set names {}
    foreach port [get_lib_pins -quiet */$reference/*] {
      if {[get_property $port is_register_clock]} {
        lappend names [get_name $port]
      }
    }
    dict set clock_ports $reference [lsort -unique $names]
  }
  foreach name [dict get $clock_ports $reference] {
    lappend clock_pins [get_pins [get_full_name $cell]/$name]
  }
}
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase "*inf*" $arrival]} {
    lappend unclocked [get_full_name $pin]
  }
}
set text "$level $mode: [llength $unclocked] of [llength $clock_pins] register clock pins without a rising clock arrival"
if {[llength $clock_pins] == 0} {
  say "$text: no register found: FAIL"
  incr failures
} elseif {[llength $unclocked] > 0} {
  say "$text, such as [lindex $unclocked 0]: FAIL"
  incr failures
} else {
  say "$text: PASS"
}

# Find the worst path to each clock
proc worst {delay corner clock} {
  set slack ""
  set endpoint ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -to [get_clocks $clock] -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $slack $endpoint]
}

# Judge hold at FF
foreach clock $clocks {
  lassign [worst min ff $clock] slack endpoint
  if {$slack eq ""} {
    say "$level $mode ff hold $clock: no hold check found: FAIL"
    incr failures
  } elseif {$slack < 0} {
    say [format "%s %s ff hold %s: %.1f ps at %s: FAIL" $level $mode $clock $slack $endpoint]
    incr failures
  } else {
    say [format "%s %s ff hold %s: %.1f ps at %s: PASS" $level $mode $clock $slack $endpoint]
  }
}

# Give setup and hold at SS as figures
foreach clock $clocks {
  foreach {kind delay} {setup max hold min} {
    lassign [worst $delay ss $clock] slack endpoint
    if {$slack eq ""} {
      say "$level $mode ss $kind $clock: no path (figure)"
    } else {
      say [format "%s %s ss %s %s: %.1f ps at %s (figure)" $level $mode $kind $clock $slack $endpoint]
    }
  }
}

say "$level $mode: [expr {$failures ? "FAIL" : "PASS"}]"
close $out
exit [expr {$failures ? 1 : 0}]
