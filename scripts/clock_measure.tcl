# Clock insertion, skew and slew of one level at one corner in one mode

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set label "$level $corner $mode"
set out [open $::env(CLOCK_OUT) w]
set failures 0

proc say {text} {
  puts "clock_measure: $text"
  puts $::out $text
  flush stdout
  flush $::out
}

proc stop {text} {
  say "$::label: $text: FAIL"
  say "$::label: FAIL"
  close $::out
  exit 1
}

proc judge {text value limit} {
  if {$value <= $limit} {
    say [format "%s; limit %g: PASS" $text $limit]
  } else {
    say [format "%s; limit %g: FAIL" $text $limit]
    incr ::failures
  }
}

proc count {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Check that every input exists
set libs $::env(CLOCK_LIBS)
if {[llength $libs] == 0} {
  stop "no Liberty files for the corner"
}
foreach file [concat $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) $libs] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
set offsets_file [env_or CLOCK_OFFSETS ""]
if {$offsets_file ne "" && ![file readable $offsets_file]} {
  stop "missing input $offsets_file"
}

# Name the run by its commit and the digests of its layout files
# A commit that ends in -dirty had changes in the work tree when the run was made.
proc digest {file} {
  return [string range [lindex [exec sha256sum $file] 0] 0 11]
}
if {[catch {exec git --no-optional-locks -C [file dirname [info script]] describe --always --dirty --abbrev=12} commit]} {
  set commit "unknown"
}
set digests [list [digest $::env(CLOCK_NETLIST)] [digest $::env(CLOCK_SPEF)]]
say "$label: run commit $commit, netlist $::env(CLOCK_NETLIST) sha256 [lindex $digests 0],\
 parasitics $::env(CLOCK_SPEF) sha256 [lindex $digests 1], [env_or CLOCK_PARASITICS extracted]"

# Read the corner's libraries
# The kit's libraries warn of output timing groups and of arcs without a table, and the SRAM
# views of every corner are the same typical ones. None of that moves a clock arrival.
suppress_msg 1212 1111 1140 1010
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}
say "$label: read [llength $libs] Liberty files"

# Read the netlist and its parasitics
if {[catch {read_verilog $::env(CLOCK_NETLIST)} message]} {
  stop "can't read $::env(CLOCK_NETLIST): $message"
}
if {[catch {link_design $::env(CLOCK_TOP)} message]} {
  stop "link failed: $message"
}
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  stop "can't read $::env(CLOCK_SPEF): $message"
}
say "$label: read the netlist and its parasitics"

# Read the mode's constraints with the clock tree marked built
# The port budgets then refer to the mean clock arrival at the registers, as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  stop "can't read $::env(CLOCK_SDC): $message"
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  stop "the constraints create no clock"
}
say "$label: read $::env(CLOCK_SDC), clocks $clocks"

# Check that every clock net has parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  stop "can't read the parasitic annotation report"
}
set bare {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
      stop "can't find the unannotated driver $name"
    }
    set pin [sta::get_port_pin $port]
  }
  if {[sta::is_clock $pin]} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  stop "[count [llength $bare] "clock net"] without parasitics, such as the one driven by [lindex $bare 0]"
}

# Read the scheduled offsets of this level
# Each row names its capture registers. Their clock pins are compared less the delay of the row.
set offset_rows {}
array set offset_of {}
if {$offsets_file ne ""} {
  package require csv
  set handle [open $offsets_file]
  set header ""
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [lmap field [csv::split $line] {string trim $field}]
    if {$header eq ""} {
      set header $fields
      if {$header ne {level name launch capture delay_ps reason}} {
        stop "$offsets_file line 1 is not 'level,name,launch,capture,delay_ps,reason'"
      }
      continue
    }
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]} {
      stop "can't read $offsets_file line $number"
    }
    lassign $fields row_level name launch capture delay reason
    if {$row_level ne $level} {
      continue
    }
    set cells [get_cells -quiet $capture]
    if {[llength $cells] == 0} {
      stop "offset $name names no instance in $capture"
    }
    foreach cell $cells {
      set offset_of([get_full_name $cell]) $delay
    }
    lappend offset_rows [list $name $launch $capture $delay]
  }
  close $handle
  say "$label: [count [llength $offset_rows] "offset row"] for $level in $offsets_file"
}

proc offset {pin} {
  set cell [get_full_name [$pin instance]]
  if {[info exists ::offset_of($cell)]} {
    return $::offset_of($cell)
  }
  return 0
}

# Sort the sinks of each clock
# Registers are the edge-triggered flops. SRAM clock pins count for insertion only, and at the
# top each partition's clock pin is reported on its own. Clock gates are no sinks.
set macros [env_or CLOCK_MACROS ""]
set partitions [env_or CLOCK_PARTITIONS ""]
foreach clock $clocks {
  set registers($clock) {}
  set memories($clock) {}
  set blocks($clock) {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell ni $macros && $cell ni $partitions} {
      lappend registers($clock) $pin
    }
  }
}
foreach cell [concat $macros $partitions] {
  foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        if {$cell in $macros} {
          lappend memories([get_name $clock]) $pin
        } else {
          lappend blocks([get_name $clock]) $pin
        }
      }
    }
  }
}

# Free the clock gates that the mode's constants close
# A constant that makes a conditional arc of the kit's clock gate always true disables the gate's
# unconditional arc, which carries the rising clock, so the registers behind the gate lose their
# rising arrival. The gate's enable and test pins are then taken as unknown, which enables the arc
# again and leaves its delay as it is.
proc clock_gate {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set name [get_full_name $net]
  if {[info exists ::gate_of($name)]} {
    return $::gate_of($name)
  }
  set gate ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set instance [$driver instance]
    set cell [get_lib_cells -of_objects $instance]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set gate [clock_gate [lindex $inputs 0]]
    } else {
      set gate $instance
    }
  }
  set ::gate_of($name) $gate
  return $gate
}

proc unreached {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      lappend found $pin
    }
  }
  return $found
}

suppress_msg 1521
set closed {}
foreach clock $clocks {
  lappend closed {*}[unreached [concat $registers($clock) $memories($clock)]]
}
if {[llength $closed] > 0} {
  set gates {}
  foreach pin $closed {
    set gate [clock_gate $pin]
    if {$gate ne "" && [get_full_name $gate] ni [lmap other $gates {get_full_name $other}]} {
      lappend gates $gate
    }
  }

  # Free the gates above those too, where synthesis put a gate behind a gate of the RTL
  for {set k 0} {$k < [llength $gates]} {incr k} {
    set gate [lindex $gates $k]
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_clock]} {
        set upper [clock_gate $pin]
        if {$upper ne "" && [get_full_name $upper] ni [lmap other $gates {get_full_name $other}]} {
          lappend gates $upper
        }
      }
    }
  }
  foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {![get_property [$pin liberty_port] is_clock]} {
        set_logic_dc $pin
      }
    }
  }
  say "$label: [count [llength $closed] "clock pin"] had no rising clock arrival, so the enable and test pins\
 of [count [llength $gates] "clock gate"] are taken as unknown: figure"
  set closed {}
  foreach clock $clocks {
    lappend closed {*}[unreached [concat $registers($clock) $memories($clock)]]
  }
  if {[llength $closed] > 0} {
    stop "[count [llength $closed] "clock pin"] still have no rising clock arrival, such as [get_full_name [lindex $closed 0]]"
  }
}

# Find the late arrival at a clock's pin, which is the delay of the port's driving cell
# The arrival of the port itself reads 0, so it is taken from a launch path that starts at a sink.
proc pin_arrival {clock} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set tried 0
  foreach pin [concat $::registers($clock) $::memories($clock) $::blocks($clock)] {
    if {[incr tried] > 50} {
      break
    }
    set from [expr {$pin in $::blocks($clock) ? $pin : [$pin instance]}]
    with_output_to_variable text [list report_checks -from $from -path_delay max -format full_clock_expanded -digits 3]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) \^ (\S+) \(in\)$} $line -> time name] && $name eq $port} {
        return $time
      }
    }
  }
  stop "can't find the arrival at the pin $port of $clock in the paths of its first sinks"
}

proc late {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || [string match -nocase "*inf*" $time]} {
    stop "no rising clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc early {pin} {
  set time [get_property $pin arrival_min_rise]
  if {![string is double -strict $time] || [string match -nocase "*inf*" $time]} {
    stop "no rising clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Measure each clock with the derates of the constraints
foreach clock $clocks {
  set sinks [concat $registers($clock) $memories($clock) $blocks($clock)]
  if {[llength $sinks] == 0} {
    say "$label $clock: reaches no register, SRAM or partition: FAIL"
    incr failures
    continue
  }
  set pin_late($clock) [pin_arrival $clock]
  set first ""
  set last ""
  set base ""
  set shifted 0
  foreach pin [concat $registers($clock) $memories($clock)] {
    set time [expr {[late $pin] - $pin_late($clock)}]
    if {$first eq "" || $time < $first} {
      set first $time
    }
    if {$last eq "" || $time > $last} {
      set last $time
      set last_pin [get_full_name $pin]
    }
    if {[offset $pin] != 0} {
      incr shifted
    } elseif {$base eq "" || $time > $base} {
      set base $time
    }
  }
  if {$last ne ""} {
    set text [format "%s %s insertion: %.1f to %.1f ps over %s and %s, latest at %s" $label $clock $first $last \
                [count [llength $registers($clock)] register] [count [llength $memories($clock)] "SRAM pin"] $last_pin]
    set limit ""
    foreach item [env_or CLOCK_INSERTION_LIMITS ""] {
      lassign [split $item =] pattern value
      if {[string match $pattern $clock]} {
        set limit $value
      }
    }
    if {$limit eq ""} {
      say "$text: figure"
    } else {
      judge $text $last $limit
    }
    if {$shifted > 0} {
      say [format "%s %s base insertion: %.1f ps without the %s of the offsets: figure" $label $clock $base \
             [count $shifted "clock pin"]]
    }
  }
  foreach pin $blocks($clock) {
    set block_late([get_full_name $pin]) [expr {[late $pin] - $pin_late($clock)}]
  }
  if {[llength $registers($clock)] > 0} {
    set latest ""
    set earliest ""
    foreach pin $registers($clock) {
      set shift [offset $pin]
      set time [expr {[late $pin] - $shift}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
      set time [expr {[early $pin] - $shift}]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    set derated_skew($clock) [expr {$latest - $earliest}]
  }
}

# Find the worst setup slack of each offset's paths in the functional mode
# The shift mode runs every clock at 10 ns and holds the flops to their scan inputs, so its
# slacks say nothing of an offset.
if {$mode ne [env_or CLOCK_PATH_MODE func]} {
  set timed_rows {}
} else {
  set timed_rows $offset_rows
}
foreach row $timed_rows {
  lassign $row name launch capture delay
  set options [list -path_delay max -to [get_cells $capture] -group_path_count 1]
  if {$launch ne ""} {
    set from [get_cells -quiet $launch]
    if {[llength $from] == 0} {
      stop "offset $name names no instance in $launch"
    }
    lappend options -from $from
  }
  set slack ""
  foreach path [find_timing_paths {*}$options] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    say "$label offset $name: no timed path from '$launch' to '$capture': FAIL"
    incr failures
    continue
  }
  say [format "%s offset %s: setup slack %.1f ps after, %.1f ps before its %g ps, worst at %s: figure" \
         $label $name $slack [expr {$slack - $delay}] $delay $endpoint]
}

# Measure the spread at the registers and the partition pins without derates
unset_timing_derate
foreach clock $clocks {
  if {![info exists pin_late($clock)]} {
    continue
  }
  set pin_plain [pin_arrival $clock]
  foreach pin $blocks($clock) {
    set name [get_full_name $pin]
    say [format "%s %s to %s: %.1f ps with derates, %.1f ps without: figure" \
           $label $clock $name $block_late($name) [expr {[late $pin] - $pin_plain}]]
  }
  if {[llength $registers($clock)] == 0} {
    continue
  }
  set first ""
  set last ""
  foreach pin $registers($clock) {
    set time [expr {[late $pin] - [offset $pin] - $pin_plain}]
    if {$first eq "" || $time < $first} {
      set first $time
      set first_pin [get_full_name $pin]
    }
    if {$last eq "" || $time > $last} {
      set last $time
      set last_pin [get_full_name $pin]
    }
  }
  judge [format "%s %s skew: %.1f ps over %s, from %.1f ps at %s to %.1f ps at %s" $label $clock \
           [expr {$last - $first}] [count [llength $registers($clock)] register] $first $first_pin $last $last_pin] \
    [expr {$last - $first}] $::env(CLOCK_SKEW_LIMIT)
  say [format "%s %s skew with derates: %.1f ps, the latest late arrival less the earliest early one: figure" \
         $label $clock $derated_skew($clock)]
}

# Find the files of the constraints
# The mode's file and every file that it sources, where the name can be read without running it.
proc constraint_files {file} {
  set files [list $file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![string match "source *" $line]} {
      continue
    }
    if {[regexp {^source \[file join \[file dirname \[info script\]\] ([^\]\s]+)\]$} $line -> name]} {
      set name [file join [file dirname $file] $name]
    } elseif {![regexp {^source ([^\s\[\]$]+)$} $line -> name]} {
      stop "can't follow '$line' in $file"
    }
    if {![file readable $name]} {
      stop "missing input $name, sourced by $file"
    }
    lappend files {*}[constraint_files $name]
  }
  return $files
}

# Judge the slew at the clock pins against a clock-path limit of the constraints
set files [constraint_files $::env(CLOCK_SDC)]
set limits {}
foreach file $files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[all_clocks\]\s*$} $line -> value]} {
        set names *
      } elseif {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} \
                    $line -> value names]} {
        stop "can't read '[string trim $line]' in $file"
      }
      foreach name $names {
        lappend limits $name $value
      }
    }
  }
}
if {[llength $limits] == 0} {
  say "$label clock-pin slew: nothing to judge, since no set_max_transition -clock_path stands in [join $files {, }]"
} else {
  foreach {pattern value} $limits {
    foreach clock $clocks {
      if {![string match $pattern $clock]} {
        continue
      }
      set worst ""
      foreach pin [concat $registers($clock) $memories($clock) $blocks($clock)] {
        set slew [get_property $pin slew_max]
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {$worst ne ""} {
        judge [format "%s %s clock-pin slew: %.1f ps at %s" $label $clock $worst $worst_pin] $worst $value
      }
    }
  }
}

# Check that the layout files did not change under the run
if {[list [digest $::env(CLOCK_NETLIST)] [digest $::env(CLOCK_SPEF)]] ne $digests} {
  stop "the netlist or its parasitics changed during the run"
}

say "$label: [expr {$failures ? "FAIL" : "PASS"}]"
close $out
exit [expr {$failures ? 1 : 0}]
