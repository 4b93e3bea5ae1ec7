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
# 90 um apart in the strip and 60 um apart in the channel, where the wire is narrower.
set trunk_cell BUFx16f_ASAP7_75t_L
set strip_middle [expr {$::env(STRIP_HEIGHT) / 2}]
set channel_middle [expr {2 * $::env(CHAN_PITCH) - ($::env(CHAN_PITCH) - $::env(CHAN_SIDE)) / 2}]
set band_middle [expr {$::env(STRIP_HEIGHT) + $::env(CHAN_SIDE) + $::env(BAND_HEIGHT) / 2}]
set stops [list \
  [list [expr {$channel_middle / 4}] $strip_middle] \
  [list [expr {$channel_middle / 2}] $strip_middle] \
  [list [expr {3 * $channel_middle / 4}] $strip_middle] \
  [list $channel_middle $strip_middle] \
  [list $channel_middle 60] \
  [list $channel_middle 118] \
  [list $channel_middle [expr {$::env(STRIP_HEIGHT) + $::env(CHAN_SIDE)}]] \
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
  set inst [trunk_buffer phy_clk$index BUFx12f_ASAP7_75t_L $x $strip_middle phy_clk${index}_buffer]
  set_dont_touch [get_cells [$inst getName]]
}

# List the nets that the tree builder takes
# The root net gets the balanced tree. Each clock gate's output net is listed too, since only
# listed nets get a tree of their own.
set tree_nets [list $root_net]
foreach iterm [[$block findNet $root_net] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "The tree builder takes [llength $tree_nets] nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
