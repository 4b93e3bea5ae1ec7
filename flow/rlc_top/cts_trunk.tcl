# Clock trunk of the top

source $::env(PROJECT_DIR)/flow/pre_cts.tcl
set block [ord::get_db_block]

# Find the instance that a buffer insertion made
proc new_instance {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      return $inst
    }
  }
  error "buffer insertion made no instance"
}

# Put one buffer after the driver of a net, at a given place
proc trunk_buffer {net_name cell x y name} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  insert_buffer -buffer_cell $cell -net $net_name -location [list $x $y] -buffer_name $name -net_name $name
  set inst [new_instance $before]
  $inst setPlacementStatus PLACED
  return $inst
}

# Lay the core_clk trunk
# The trunk runs east in the south strip from the pin to the channel between partitions 1 and 2,
# north in that channel, and ends at a root buffer in the middle of the band. Stops are about
# 90 um apart in the strip. The channels have no rows, so the 169 um up the channel is one wire
# from the last strip stop to a stop at the band's south edge.
set trunk_cell BUFx16f_ASAP7_75t_SL
set strip_middle [expr {$::env(STRIP_HEIGHT) / 2}]
set channel_middle [expr {2 * $::env(CHAN_PITCH) - ($::env(CHAN_PITCH) - $::env(CHAN_SIDE)) / 2}]
set band_bottom [expr {$::env(STRIP_HEIGHT) + $::env(CHAN_SIDE) + 0.5}]
set band_middle [expr {$::env(STRIP_HEIGHT) + $::env(CHAN_SIDE) + $::env(BAND_HEIGHT) / 2}]
set stops [list \
  [list [expr {$channel_middle / 4}] $strip_middle] \
  [list [expr {$channel_middle / 2}] $strip_middle] \
  [list [expr {3 * $channel_middle / 4}] $strip_middle] \
  [list $channel_middle $strip_middle] \
  [list $channel_middle $band_bottom] \
  [list $channel_middle $band_middle]]
set trunk_cells {}
set net_name core_clk
set stop_index 0
foreach stop $stops {
  lassign $stop x y
  set inst [trunk_buffer $net_name $trunk_cell $x $y core_clk_trunk_$stop_index]
  set net_name [[[$inst findITerm Y] getNet] getName]
  lappend trunk_cells $inst
  incr stop_index
}

# Name the trunk's nets and the root net
# The insertion keeps the name of the net on the loads' side, so the nets are read back from
# the buffers' pins once the trunk stands.
set trunk_nets [lmap inst $trunk_cells {[[$inst findITerm A] getNet] getName}]
set root_net [[[[lindex $trunk_cells end] findITerm Y] getNet] getName]
set trunk_cells [lmap inst $trunk_cells {$inst getName}]
puts "Laid the core_clk trunk: [llength $trunk_cells] buffers, root net $root_net"

# Route the trunk wide on M6 and M7
# Double width and spacing halve the wire's resistance and keep its neighbours off it.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {M6 *2 M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# Buffer each PHY clock in the strip
# Each phy_clkN pin sits under partition N, so the buffer stands at the pin and drives the
# partition's phy_clk pin straight above it.
foreach index {0 1 2 3} {
  set port [$block findBTerm phy_clk$index]
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set inst [trunk_buffer phy_clk$index BUFx12f_ASAP7_75t_SL $x $strip_middle phy_clk${index}_buffer]
  set_dont_touch [get_cells [$inst getName]]
}

# Move each reorder SRAM's clock gate to its clock pins, and buffer them
# The gate's net gets no tree of its own, so the gate must stand at the pins: placed by the
# enable's logic, an ICGx1 drove up to 100 um of wire with a slew of 750 ps, and at the pins
# still 460 ps into the two clock pins. A buffer at the pins drives them, and the tree counts
# its delay and the gate's when it balances the SRAM against the registers. Detailed placement
# after the tree legalizes both.
set moved 0
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set clock_pin [$inst findITerm wclk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set pin_box [$clock_pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$inst getOrient] eq "R0"} {
    set gate_x [expr {[$pin_box xMin] - [[$gate getMaster] getWidth] - [ord::microns_to_dbu 1.0]}]
  } else {
    set gate_x [expr {[$pin_box xMax] + [ord::microns_to_dbu 1.0]}]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  set buffer [trunk_buffer [[$clock_pin getNet] getName] BUFx6f_ASAP7_75t_SL \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $pin_y] [string map {. _} [$inst getName]]_clock_buffer]
  set_dont_touch [get_cells [$buffer getName]]
  lappend sram_gates [$gate getName]
  incr moved
}
puts "Moved and buffered $moved clock gates at their SRAMs' clock pins"

# Hand the root net and the register gates' nets to the tree builder
# Each SRAM's clock gate drives one reorder SRAM, so its net needs no tree. Left off the list, the
# gate is balanced with the time behind it counted, which puts the SRAM's clock pin at the
# latency of the registers that feed it. The gates that synthesis puts on register groups drive
# up to 64 flops across the band, and their nets get trees of their own.
set tree_nets [list $root_net]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getName] ni $sram_gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Clock nets for the tree builder: [llength $tree_nets]"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
