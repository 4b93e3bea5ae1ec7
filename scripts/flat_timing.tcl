# Flat timing of the block

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open [file join $out_dir ${mode}_${corner}.txt] w]
set paths_file [file join $out_dir paths_${mode}_${corner}.rpt]
set failures 0

proc say {text} {
  puts "flat_timing: $text"
  puts $::summary "flat_timing: $text"
  flush stdout
  flush $::summary
}

proc stop {text} {
  say "$::label: $text: FAIL"
  say "$::label: FAIL"
  close $::summary
  exit 1
}

proc judge {passed text} {
  if {$passed} {
    say "$::label $text: PASS"
  } else {
    say "$::label $text: FAIL"
    incr ::failures
  }
}

proc figure {text} {
  say "$::label $text (figure)"
}

proc ps {value} {
  format %.1f $value
}

# Check that every input exists
set chan_instances $::env(FLAT_CHAN_INSTANCES)
set libs $::env(FLAT_LIBS)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHAN_NETLIST) $::env(FLAT_TOP_SPEF) \
              $::env(FLAT_CHAN_SPEF) $::env(FLAT_SDC) $::env(FLAT_TOP_BUDGETS) $::env(FLAT_CHAN_SDC)]
foreach file [concat $inputs $libs] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {[llength $libs] == 0} {
  stop "no Liberty files for corner $corner"
}
if {[llength $chan_instances] == 0} {
  stop "no partition instances named"
}
set core_insertion_limit $::env(FLAT_CORE_INSERTION_MAX)
set phy_insertion_limit $::env(FLAT_PHY_INSERTION_MAX)
set skew_limit $::env(FLAT_SKEW_MAX)

# Read the PHY port budgets of both levels
# The top times each dfiN_ port from the phy_clkN pin edge, and the partition gives its own
# dfi_ port a larger delay from its phy_clk pin. The difference is the share of the top.
proc budget {file direction} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "set_${direction}_delay\\s\[^\\n\]*-max\\s+(\[0-9.\]+)\\s+\\\$phy_${direction}s" $text -> value]} {
    stop "can't read the $direction delay of the PHY port from $file"
  }
  return $value
}
set top_input_delay [budget $::env(FLAT_TOP_BUDGETS) input]
set top_output_delay [budget $::env(FLAT_TOP_BUDGETS) output]
set chan_input_delay [budget $::env(FLAT_CHAN_SDC) input]
set chan_output_delay [budget $::env(FLAT_CHAN_SDC) output]
say "$label: PHY port delays: inputs [ps $top_input_delay] ps at the top and [ps $chan_input_delay] ps at the partition,\
  outputs [ps $top_output_delay] and [ps $chan_output_delay] ps"

# Read the libraries of the corner
# The kit's libraries warn of output timing groups and the SRAM views of arcs they lack, and
# the physical cells have no timing view. None of that changes a slack, and the cells without
# a view are checked below, so those messages are off.
suppress_msg 1212 1111 1140 1010 198
say "$label: reading [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}

# Read and link both netlists
say "$label: reading $::env(FLAT_CHAN_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  stop "link failed: $message"
}

# Check the partition instances
foreach instance $chan_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "$instance is not a partition instance of $::env(FLAT_TOP)"
  }
}

# Find the cells without a timing view, and the SRAMs
# Only physical cells such as taps may lack a view. Any other is a cell that the libraries miss.
set physical_cells $::env(FLAT_PHYSICAL_CELLS)
set sram_cells $::env(FLAT_SRAM_CELLS)
set leaf_count 0
set physical_count 0
set unknown {}
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  set reference [get_property $cell ref_name]
  if {$reference in $sram_cells} {
    lappend srams $cell
  }
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {$physical} {
    incr physical_count
  } else {
    lappend unknown "[get_full_name $cell] ($reference)"
  }
}
say "$label: $leaf_count cells, [llength $srams] SRAMs, $physical_count physical cells without timing"
if {[llength $unknown] > 0} {
  stop "[llength $unknown] cells have no timing view, such as [lindex $unknown 0]"
}

# Read the parasitics of each level
# The reader only warns where the parasitics name a net or pin that the netlist lacks, so
# every warning counts as a mismatch.
proc read_parasitics {file args} {
  set source [expr {[llength $args] ? "$file for [lindex $args end]" : $file}]
  say "$::label: reading $source"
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
read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $chan_instances {
  read_parasitics $::env(FLAT_CHAN_SPEF) -path $instance
}

# Find the loaded nets that the parasitics leave out
# A driver with no net, such as an unused adder carry, needs no parasitics, and neither does a
# tie cell, which has no input and so starts no path. A net that crosses a partition pin counts
# as loaded.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "can't read the parasitic annotation report"
}
set missing {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    stop "can't find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  if {![$pin is_top_level_port]
      && [llength [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]] == 0} {
    continue
  }
  set loaded [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[$other is_load] || [get_property $other is_hierarchical]} {
      set loaded 1
    }
  }
  if {$loaded} {
    lappend missing [get_full_name $net]
  }
}
say "$label: [llength $missing] loaded nets without parasitics and $partial partly annotated,\
  $listed unannotated drivers in all"
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded nets have no parasitics, such as [lindex $missing 0]"
}
if {$partial > 0} {
  stop "$partial nets have parasitics that miss some of their pins"
}

# Read the mode's constraints with the clock tree marked built
# The port budgets then refer to the mean clock arrival at the registers, here those of the
# whole block.
set ::clock_tree_built 1
say "$label: reading $::env(FLAT_SDC)"
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "can't read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach instance $chan_instances {
  if {![regexp {(\d+)$} $instance -> channel]} {
    stop "the partition instance $instance has no channel number"
  }
  foreach clock [list core_clk phy_clk$channel] {
    if {$clock ni $clock_names} {
      stop "the constraints create no clock $clock"
    }
  }
}

# Bound the crossings as the partition does
# The top's constraints leave every path between two clocks to the partitions, whose own
# constraints bound the crossings from clock to clock. Flat, those paths would be timed as
# synchronous, so each such exception of the partition is applied once for each channel, with
# phy_clk renamed to that channel's clock.
set channel [open $::env(FLAT_CHAN_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set crossing_exceptions {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]
      && [string first {[get_clocks core_clk]} $line] >= 0
      && [string first {[get_clocks phy_clk]} $line] >= 0} {
    if {![info complete $line]} {
      stop "can't read the crossing exception '$line' of $::env(FLAT_CHAN_SDC)"
    }
    lappend crossing_exceptions $line
  }
}
if {[llength $crossing_exceptions] == 0} {
  stop "found no crossing exceptions in $::env(FLAT_CHAN_SDC)"
}
foreach instance $chan_instances {
  regexp {(\d+)$} $instance -> channel
  foreach line $crossing_exceptions {
    eval [string map [list {[get_clocks phy_clk]} "\[get_clocks phy_clk$channel\]"] $line]
  }
}
say "$label: [llength $crossing_exceptions] crossing exceptions of $::env(FLAT_CHAN_SDC) applied to each channel"

# Judge slack, total negative slack and failing endpoints
# The specification asks for setup at SS and hold at both corners. Setup at FF is a figure.
say "$label: timing the block"
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  set text "$kind: worst slack [ps $worst] ps, TNS [ps $total] ps, $failing failing endpoints"
  if {$kind eq "setup" && $corner ne "slow"} {
    figure $text
  } else {
    judge [expr {$worst >= 0}] $text
  }
  if {$failing == 0} {
    continue
  }

  # Sort the failing endpoints by the clock that captures them and whether a block port is an end
  # The port budgets count from the mean clock arrival of the whole block here, not of the top's
  # own registers as at the top's sign-off, so the port paths are counted apart.
  set kinds {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $path endpoint_clock]
    if {[$path is_path_delay]} {
      set group "max delay bounds"
    } else {
      set group [expr {$clock in {"" NULL} ? "no clock" : [get_name $clock]}]
      if {[[get_property $path startpoint] is_top_level_port]} {
        append group " from block ports"
      } elseif {[[get_property $path endpoint] is_top_level_port]} {
        append group " to block ports"
      }
    }
    set slack [get_property $path slack]
    dict incr kinds "$group count"
    if {![dict exists $kinds "$group worst"] || $slack < [dict get $kinds "$group worst"]} {
      dict set kinds "$group worst" $slack
    }
  }
  set parts {}
  foreach key [lsort [dict keys $kinds "* count"]] {
    set group [string range $key 0 end-6]
    lappend parts "$group [dict get $kinds $key] (worst [ps [dict get $kinds "$group worst"]] ps)"
  }
  figure "$kind failing endpoints by kind: [join $parts {, }]"
}

# Give each partition's PHY port slack
proc worst_path {delay direction ports} {
  set found [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    return [list "" ""]
  }
  set path [lindex $found 0]
  set pin [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
  return [list [get_property $path slack] [get_full_name $pin]]
}
set phy_inputs {}
set phy_outputs {}
foreach instance $chan_instances {
  regexp {(\d+)$} $instance -> channel
  set inputs [get_ports -quiet dfi${channel}_* -filter "direction == input"]
  set outputs [get_ports -quiet dfi${channel}_* -filter "direction == output"]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    stop "the block has no dfi${channel}_ inputs or outputs"
  }
  dict set phy_inputs $channel $inputs
  dict set phy_outputs $channel $outputs
  foreach {kind delay} {setup max hold min} {
    foreach {side direction ports} [list inputs from $inputs outputs to $outputs] {
      lassign [worst_path $delay $direction $ports] slack port
      set text "dfi${channel}_ $side $kind"
      if {$slack eq ""} {
        stop "$text: no timed path"
      }
      set text "$text: worst slack [ps $slack] ps at $port"
      if {$kind eq "setup" && $corner ne "slow"} {
        figure $text
      } else {
        judge [expr {$slack >= 0}] $text
      }
    }
  }
}

# Print the five worst paths of each kind
# Report each search before the next, which frees the paths of the one before.
proc report_worst {title paths} {
  set sorted [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  set worst [lmap entry [lrange $sorted 0 4] {lindex $entry 1}]
  set channel [open $::paths_file a]
  puts $channel "==== $title"
  if {[llength $worst] == 0} {
    puts $channel "no path"
  }
  close $channel
  if {[llength $worst] > 0} {
    sta::redirect_file_append_begin $::paths_file
    sta::report_path_ends $worst
    sta::redirect_file_end
  }
}
close [open $paths_file w]
set all_phy_inputs [concat {*}[dict values $phy_inputs]]
set all_phy_outputs [concat {*}[dict values $phy_outputs]]
foreach {kind delay} {setup max hold min} {
  report_worst "$label $kind, five worst paths" \
    [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  report_worst "$label $kind from the dfiN_ inputs, five worst paths" \
    [find_timing_paths -from $all_phy_inputs -path_delay $delay -group_path_count 5 -sort_by_slack]
  report_worst "$label $kind to the dfiN_ outputs, five worst paths" \
    [find_timing_paths -to $all_phy_outputs -path_delay $delay -group_path_count 5 -sort_by_slack]
}
say "$label: worst paths in $paths_file"

# Give the arrival of a pin for one side and edge, or the later of both edges
proc arrival {pin side {edge ""}} {
  if {$edge ne ""} {
    return [get_property $pin arrival_${side}_$edge]
  }
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {$value ne "" && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

# Find the earliest cell input inside a partition on the net of one of its pins
proc first_load {instance port side} {
  set net [get_nets -quiet "$instance/$port"]
  if {[llength $net] != 1} {
    return [list "" ""]
  }
  set best ""
  set best_pin ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || ![$pin is_load]} {
      continue
    }
    set value [arrival $pin $side rise]
    if {$value ne "" && ($best eq "" || $value < $best)} {
      set best $value
      set best_pin [get_full_name $pin]
    }
  }
  return [list $best $best_pin]
}

# Compare the top's share of each PHY port with the budgets
# An input's share runs from the block pin to the first cell in the partition, against the
# difference of the input delays. An output's share runs from the last cell in the partition to
# the block pin, plus the phy_clk arrival at the partition pin, against the difference of the
# output delays. A share over its budget fails, because the partition's views would then carry
# less than the limits up to the block pins. The dfi_ ports carry nothing in the shift mode, so
# only the functional mode compares them.
# Escape the brackets of a bus bit for a search by name
proc escape {name} {
  string map {[ \\[ ] \\]} $name
}
if {$mode eq "func"} {
  set input_budget [expr {$chan_input_delay - $top_input_delay}]
  set output_budget [expr {$chan_output_delay - $top_output_delay}]
  foreach instance $chan_instances {
    regexp {(\d+)$} $instance -> channel
    lassign [first_load $instance phy_clk max] clock_pin
    if {$clock_pin eq ""} {
      stop "no clock arrival inside $instance on its phy_clk pin"
    }
    set worst_input ""
    set worst_input_port ""
    foreach port [dict get $phy_inputs $channel] {
      set name [get_full_name $port]
      set outside [arrival [sta::find_pin $name] max]
      regsub "^dfi${channel}_" $name dfi_ inner
      lassign [first_load $instance [escape $inner] max] inside inside_pin
      if {$outside eq "" || $inside eq ""} {
        continue
      }
      set share [expr {$inside - $outside}]
      if {$worst_input eq "" || $share > $worst_input} {
        set worst_input $share
        set worst_input_port $name
      }
    }
    set worst_output ""
    set worst_output_port ""
    foreach port [dict get $phy_outputs $channel] {
      set name [get_full_name $port]
      set outside [arrival [sta::find_pin $name] max]
      regsub "^dfi${channel}_" $name dfi_ inner
      set net [get_nets -quiet "$instance/[escape $inner]"]
      set inside ""
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [$pin is_driver]} {
          set inside [arrival $pin max]
        }
      }
      if {$outside eq "" || $inside eq ""} {
        continue
      }
      set share [expr {$outside - $inside + $clock_pin}]
      if {$worst_output eq "" || $share > $worst_output} {
        set worst_output $share
        set worst_output_port $name
      }
    }
    if {$worst_input eq "" || $worst_output eq ""} {
      stop "no arrival on the dfi${channel}_ ports at the partition pins"
    }
    foreach {side share port budget} [list inputs $worst_input $worst_input_port $input_budget \
                                           outputs $worst_output $worst_output_port $output_budget] {
      judge [expr {$share <= $budget}] "dfi${channel}_ $side: top share [ps $share] ps at $port, budget [ps $budget] ps"
    }
  }
}

# Read the scheduled offsets
# Each row of the list names the capture registers of one level whose clock comes late on
# purpose. Their clock pins count in the skew less the row's delay, and a row of the partition
# applies to every copy of it.
set offset_of {}
set offsets_file $::env(FLAT_OFFSETS)
if {$offsets_file ne "" && [file exists $offsets_file]} {
  set channel [open $offsets_file]
  set rows [split [read $channel] "\n"]
  close $channel
  set header [lmap field [split [lindex $rows 0] ,] {string trim $field}]
  if {$header ne {level name launch capture delay_ps reason}} {
    stop "$offsets_file line 1 is not 'level,name,launch,capture,delay_ps,reason'"
  }
  set chan_module [get_property [get_cells [lindex $chan_instances 0]] ref_name]
  set row_count 0
  set number 1
  foreach row [lrange $rows 1 end] {
    incr number
    if {[string trim $row] eq ""} {
      continue
    }
    set fields [lmap field [split $row ,] {string trim $field}]
    lassign $fields level name launch capture delay
    if {[llength $fields] < 6 || ![string is double -strict $delay]} {
      stop "can't read $offsets_file line $number"
    }
    if {$level eq $::env(FLAT_TOP)} {
      set prefixes [list ""]
    } elseif {$level eq $chan_module} {
      set prefixes [lmap instance $chan_instances {string cat $instance /}]
    } else {
      stop "$offsets_file line $number names the unknown level $level"
    }
    foreach prefix $prefixes {
      set cells [get_cells -quiet $prefix$capture]
      if {[llength $cells] == 0} {
        stop "offset $name names no instance in $prefix$capture"
      }
      foreach cell $cells {
        dict set offset_of [get_full_name $cell] $delay
      }
    }
    incr row_count
  }
  say "$label: $row_count scheduled offsets in $offsets_file"
} else {
  say "$label: no list of scheduled offsets at $offsets_file, so no register is shifted in the skew"
}

# Collect the clock pins of the registers and the SRAMs
# SRAM clock pins count in the insertion but not in the skew, which is of registers alone.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set reference [get_property [$pin instance] ref_name]
  dict set sinks [get_full_name $pin] [list $pin [expr {$reference in $sram_cells ? "sram" : "register"}]]
}
foreach cell $srams {
  foreach pin [get_pins -of_objects $cell] {
    set port [$pin liberty_port]
    if {[get_property $pin direction] eq "input" && $port ne "NULL" && [get_property $port is_register_clock]} {
      dict set sinks [get_full_name $pin] [list $pin sram]
    }
  }
}
if {[dict size $sinks] == 0} {
  stop "no register clock pins"
}

# Judge the clock pins that no rising clock edge reaches
# A case value that holds a clock gate's test or enable pin at 1 disables the gate's arc for the
# rising clock, and the timer then checks nothing at the registers behind the gate.
set unclocked {}
dict for {name entry} $sinks {
  set value [get_property [lindex $entry 0] arrival_max_rise]
  if {$value eq "" || [string match -nocase "*inf*" $value]} {
    lappend unclocked $name
  }
}
set text "[llength $unclocked] of [dict size $sinks] register and SRAM clock pins without a rising clock arrival"
if {[llength $unclocked] > 0} {
  append text ", such as [lindex $unclocked 0]"
}
judge [expr {[llength $unclocked] == 0}] $text

# Measure the clock insertion and the skew
# Each sink takes the rise at its pin, which the clock's rising edge gives where the tree does
# not invert. A sink that sees the fall first has an inverted clock, which this check does not
# handle. The partitions' PHY clocks count from the first cell on the partition's phy_clk pin.
proc measure_clocks {state} {
  global label sinks chan_instances offset_of core_insertion_limit phy_insertion_limit skew_limit
  set starts {}
  foreach instance $chan_instances {
    regexp {(\d+)$} $instance -> channel
    lassign [first_load $instance phy_clk max] late pin
    lassign [first_load $instance phy_clk min] early
    dict set starts phy_clk$channel [list $instance $late]
    figure "$state, phy_clk$channel at the $instance pin: [ps $early] to [ps $late] ps, at $pin"
  }
  set latest {}
  set latest_sram {}
  set counts {}
  set phy_top {}
  set registers {}
  set offset_count 0
  dict for {name entry} $sinks {
    lassign $entry pin kind
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
      continue
    }
    set late [arrival $pin max rise]
    set early [arrival $pin min rise]
    if {[arrival $pin max fall] < $late} {
      stop "$name sees its clock inverted, which this check does not handle"
    }
    foreach clock $clocks {
      set insertion $late
      set from "the block pin"
      if {[dict exists $starts $clock]} {
        lassign [dict get $starts $clock] instance start
        if {[string match "$instance/*" $name]} {
          set insertion [expr {$late - $start}]
          set from "the $instance pin"
        } else {
          dict set phy_top $clock [list $insertion $name]
          continue
        }
      }
      if {![dict exists $latest $clock] || $insertion > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $insertion $name $from]
      }
      dict incr counts "$clock $kind"
      if {$kind eq "sram" && (![dict exists $latest_sram $clock] || $insertion > [lindex [dict get $latest_sram $clock] 0])} {
        dict set latest_sram $clock [list $insertion $name]
      }
      if {$clock ne "core_clk" || $kind ne "register"} {
        continue
      }
      set shift 0
      set cell [get_full_name [$pin instance]]
      if {[dict exists $offset_of $cell] && [dict get $offset_of $cell] != 0} {
        set shift [dict get $offset_of $cell]
        incr offset_count
      }
      set level top
      regexp {^([^/]+)/} $name -> level
      if {$level ni $chan_instances} {
        set level top
      }
      dict lappend registers $level [list [expr {$late - $shift}] [expr {$early - $shift}] $name]
    }
  }

  # Judge the insertion of each clock
  dict for {clock entry} $latest {
    lassign $entry insertion name from
    set register_count [expr {[dict exists $counts "$clock register"] ? [dict get $counts "$clock register"] : 0}]
    set sram_count [expr {[dict exists $counts "$clock sram"] ? [dict get $counts "$clock sram"] : 0}]
    set limit [expr {$clock eq "core_clk" ? $core_insertion_limit : $phy_insertion_limit}]
    judge [expr {$insertion <= $limit}] \
      "$state, $clock insertion from $from: [ps $insertion] ps at $name over $register_count register and\
       $sram_count SRAM clock pins, limit [ps $limit] ps"
  }
  dict for {clock entry} $latest_sram {
    lassign $entry insertion name
    figure "$state, $clock insertion at the SRAMs: [ps $insertion] ps at $name"
  }
  dict for {clock entry} $phy_top {
    lassign $entry insertion name
    figure "$state, $clock reaches the top's own register $name at [ps $insertion] ps"
  }

  # Judge the skew of core_clk across the block
  set all {}
  dict for {level entries} $registers {
    set lates [lmap entry $entries {lindex $entry 0}]
    set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    figure "$state, core_clk skew in $level: [ps $skew] ps over [llength $entries] registers"
    set all [concat $all $entries]
  }
  if {[llength $all] == 0} {
    stop "no core_clk register clock pins"
  }
  set by_late [lsort -real -index 0 $all]
  set by_early [lsort -real -index 1 $all]
  set min_late [lindex $by_late 0 0]
  set min_late_name [lindex $by_late 0 2]
  set max_late [lindex $by_late end 0]
  set max_late_name [lindex $by_late end 2]
  set min_early [lindex $by_early 0 1]
  set max_early [lindex $by_early end 1]
  set late_skew [expr {$max_late - $min_late}]
  set early_skew [expr {$max_early - $min_early}]
  set skew [expr {max($late_skew, $early_skew)}]
  judge [expr {$skew <= $skew_limit}] \
    "$state, core_clk skew across the block: [ps $skew] ps from $min_late_name to $max_late_name\
     over [llength $all] registers, $offset_count shifted by their offsets, limit [ps $skew_limit] ps"
  figure "$state, core_clk arrivals from the earliest early [ps $min_early] ps to the latest late\
    [ps $max_late] ps, without the common path credit"
}
measure_clocks "with derates"

# Measure the clocks again without the derates
unset_timing_derate
measure_clocks "without derates"

say "$label: [expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
close $summary
exit [expr {$failures ? 1 : 0}]
