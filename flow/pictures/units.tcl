# Drawings of a layout by unit

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set level [$block getName]

# Write the drawings into a folder of the picture's name
# The joining step writes the picture itself.
set folder $::env(PICTURE_FILE)
file mkdir $folder

# Units of each level
# Each row gives the unit's name in the legend and the patterns of its instance names.
# Combinational cells take their unit from the registers around them, below.
set units(rlc_chan) {
  {"intake" {u_intake.*}}
  {"window" {u_window.*}}
  {"bank selector" {u_bank_select.*}}
  {"shadow" {u_shadow.*}}
  {"return" {u_return.*}}
  {"ECC" {}}
  {"crossings" {u_cmd_crossing.* u_ret_crossing.*}}
  {"PHY sequencer" {u_phy_seq.*}}
  {"registers and resets" {u_regs.* u_core_reset_sync.* u_chan_core_reset_sync.* u_chan_phy_reset_sync.*}}
}
set units(rlc_top) {
  {"lane intakes" {u_lane0.* u_lane1.*}}
  {"steering queues" {u_steering.g_lane*}}
  {"request ports" {u_steering.g_port*}}
  {"crossbars" {u_xbar0.* u_xbar1.*}}
  {"reorder buffers" {u_rob0.* u_rob1.*}}
  {"result stages" {u_result_*}}
  {"registers and reset" {u_regs.* u_core_reset_sync.*}}
}
set buffer_unit [llength $units($level)]

# Names of the units in the picture
# The cells of the top lie in a strip too thin for them, so its legend alone names its units.
set unit_names(rlc_chan) 1
set unit_names(rlc_top) 0

# Registers whose combinational fan-out or fan-in is the ECC logic of the partition
# The ECC units are combinational and keep no names, so the cones between these registers stand for them.
set ecc_unit [lsearch -index 0 $units(rlc_chan) ECC]
set ecc_fanout_registers {u_bank_select.walk_data* u_return.word_data* u_return.word_syndrome*}
set ecc_fanin_registers {u_return.word_syndrome*}

# Find the unit of a named instance
proc named_unit {name} {
  set number 0
  foreach row $::units($::level) {
    foreach pattern [lindex $row 1] {
      if {[string match $pattern $name]} {
        return $number
      }
    }
    incr number
  }
  return -1
}

# Sort the instances
puts "unit pictures: sorting the instances of $level"
set logic {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set id [$inst getId]
  set name($id) [$inst getName]
  set plain_name($id) [string map {\\ ""} $name($id)]
  set box [$inst getBBox]
  lappend rows([$box yMin]) [list [$box xMin] $id [$box xMax]]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP}} {
    lappend physical $id
    set filling($id) 1
    continue
  }
  set unit($id) [named_unit $plain_name($id)]
  if {[$master isBlock]} {
    set macro($id) 1
    if {$unit($id) < 0} {
      lappend partitions $id
    }
  }
  set named($id) [expr {[string first . $name($id)] >= 0 || [$master isBlock]}]
  set fanin($id) {}
  set fanout($id) {}
  lappend logic $id
}

# Connect drivers and loads over the signal nets
# Clock nets stay out, so that no clock buffer takes the unit of the registers it clocks.
puts "unit pictures: reading the nets"
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {![info exists unit($id)]} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $id
    } else {
      lappend loads $id
    }
  }
  if {$type eq "CLOCK"} {
    foreach id $drivers {
      set clock($id) 1
    }
    continue
  }
  foreach driver $drivers {
    lappend fanout($driver) {*}$loads
    foreach load $loads {
      lappend fanin($load) $driver
    }
  }
}

# Give each unnamed cell the majority unit of its nearest neighbours in one direction
proc spread {direction} {
  set frontier {}
  foreach id $::logic {
    if {$::unit($id) >= 0} {
      lappend frontier $id
    }
  }
  while {[llength $frontier] > 0} {
    array unset votes
    foreach id $frontier {
      foreach next [set ::${direction}($id)] {
        if {$::unit($next) < 0 && !$::named($next) && ![info exists ::clock($next)]} {
          lappend votes($next) $::unit($id)
        }
      }
    }
    set frontier {}
    foreach id [array names votes] {
      array unset count
      set best -1
      set best_count 0
      foreach vote $votes($id) {
        incr count($vote)
        if {$count($vote) > $best_count} {
          set best $vote
          set best_count $count($vote)
        }
      }
      set ::unit($id) $best
      lappend frontier $id
    }
  }
}

# Spread back from the registers, then forward into cells that reach no register
puts "unit pictures: spreading the units from the registers"
spread fanin
spread fanout

# Collect the cells that a set of instances reaches through unnamed cells
proc cone {sources direction} {
  set frontier $sources
  set reached {}
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach id $frontier {
      foreach next [set ::${direction}($id)] {
        if {$::named($next) || [dict exists $reached $next]} {
          continue
        }
        dict set reached $next 1
        lappend next_frontier $next
      }
    }
    set frontier $next_frontier
  }
  return $reached
}

# Move the cells that only the given registers reach into one unit
# Cells that other registers reach too, such as the read multiplexer of the return crossing, stay.
proc take_cone {patterns direction target} {
  set own {}
  set others {}
  foreach id $::logic {
    if {!$::named($id)} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $::plain_name($id)]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      lappend own $id
    } else {
      lappend others $id
    }
  }
  set shared [cone $others $direction]
  set count 0
  dict for {id value} [cone $own $direction] {
    if {![dict exists $shared $id]} {
      set ::unit($id) $target
      incr count
    }
  }
  return $count
}

# Take the ECC cones of the partition
if {$level eq "rlc_chan"} {
  puts "unit pictures: [take_cone $ecc_fanout_registers fanout $ecc_unit] ECC cells after registers"
  puts "unit pictures: [take_cone $ecc_fanin_registers fanin $ecc_unit] ECC cells before registers"
}

# Put the clock tree, the hold buffers and the port buffers apart
# Cells left without a unit reach no register. At the top they are the buffers between the ports
# and the partitions.
foreach id $logic {
  if {[info exists macro($id)]} {
    continue
  }
  if {[info exists clock($id)] || [string match hold* $name($id)] || $unit($id) < 0} {
    set unit($id) $buffer_unit
  }
}

# Give the fill and tap cells in a short gap the unit of the cell on its left
# A gap at the start of a row takes the unit on its right. Without this the gaps between the cells
# speckle the picture, and a longer gap stays empty so that sparse rows do not look full.
set gap_limit [expr {1.5 * [$block getDbUnitsPerMicron]}]
foreach id $physical {
  set unit($id) -1
}
foreach y [array names rows] {
  set left_unit -1
  set left_edge -1
  set run {}
  set run_start -1
  set run_end -1
  foreach entry [lsort -integer -index 0 $rows($y)] {
    lassign $entry x id x_end
    if {$unit($id) == $buffer_unit} {
      continue
    }
    if {[info exists filling($id)]} {
      if {[llength $run] == 0} {
        set run_start $x
      }
      lappend run $id
      set run_end $x_end
      continue
    }
    if {[llength $run] > 0} {
      set start [expr {$left_edge >= 0 ? $left_edge : $run_start}]
      set fill_unit [expr {$left_unit >= 0 ? $left_unit : $unit($id)}]
      if {$x - $start <= $gap_limit} {
        foreach earlier $run {
          set unit($earlier) $fill_unit
        }
      }
      set run {}
    }
    set left_unit $unit($id)
    set left_edge $x_end
  }
  if {[llength $run] > 0 && $left_unit >= 0 && $run_end - $left_edge <= $gap_limit} {
    foreach earlier $run {
      set unit($earlier) $left_unit
    }
  }
}

# List the drawings with their units and cell counts
foreach id $logic {
  lappend members($unit($id)) $id
  if {![info exists macro($id)]} {
    incr cells($unit($id))
  }
}
foreach id $physical {
  lappend members($unit($id)) $id
}
set listing [open $folder/units.txt w]
set number 0
foreach row $units($level) {
  puts $listing [join [list unit$number.ppm unit [lindex $row 0] [expr {[info exists cells($number)] ? $cells($number) : 0}]] "\t"]
  incr number
}
puts $listing [join [list unit$buffer_unit.ppm buffers "clock tree, hold and port buffers" [expr {[info exists cells($buffer_unit)] ? $cells($buffer_unit) : 0}]] "\t"]
close $listing

# Draw each unit alone, the macros alone and then the outlines
# Each drawing is a plain pixel map, which the joining step reads without a decoder.
proc draw_units {} {
  gui::set_display_controls "*" visible false
  gui::fit
  for {set number 0} {$number <= $::buffer_unit} {incr number} {
    gui::clear_highlights -1
    if {[info exists ::members($number)]} {
      foreach id $::members($number) {
        gui::highlight_inst $::name($id) 0
      }
    }
    save_image -width 800 $::folder/unit$number.ppm
    puts "unit pictures: drew unit $number"
  }

  # Draw the macros
  gui::clear_highlights -1
  foreach id [array names ::macro] {
    gui::highlight_inst $::name($id) 0
  }
  save_image -width 800 $::folder/macros.ppm

  # Show the outlines and the names alone
  gui::clear_highlights -1
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true

  # Name each partition at its centre
  set micron [$::block getDbUnitsPerMicron]
  if {[info exists ::partitions]} {
    foreach id $::partitions {
      set box [[odb::dbInst_getInst $::block $id] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      add_label -position [list $x $y] -anchor center -color white -size 14 $::plain_name($id)
    }
  }

  # Name each unit where its cells lie thickest
  if {$::unit_names($::level)} {
    set die [$::block getDieArea]
    set step [expr {max([$die dx], [$die dy]) / 16}]
    set number 0
    foreach row $::units($::level) {
      array unset count
      set best ""
      set best_count 0
      foreach id $::logic {
        if {$::unit($id) != $number || [info exists ::macro($id)]} {
          continue
        }
        set box [[odb::dbInst_getInst $::block $id] getBBox]
        set bin "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]"
        if {[incr count($bin)] > $best_count} {
          set best $bin
          set best_count $count($bin)
        }
      }
      if {$best ne ""} {
        lassign $best column line
        set x [expr {($column + 0.5) * $step / $micron}]
        set y [expr {($line + 0.5) * $step / $micron}]
        add_label -position [list $x $y] -anchor center -color white -size 11 [lindex $row 0]
      }
      incr number
    }
  }

  save_image -width 800 $::folder/outlines.ppm
  puts "unit pictures: drew the outlines"
}

gui::show draw_units false
