# Floorplan of the top

set block [ord::get_db_block]
set side $::env(CHAN_SIDE)
set pitch $::env(CHAN_PITCH)
set strip $::env(STRIP_HEIGHT)

# Clear the channels of rows
# Removing the rows keeps cells out of the channels. A placement blockage would cover the
# channels' end caps, which the placement check then rejects.
set low [ord::microns_to_dbu $strip]
set high [ord::microns_to_dbu [expr {$strip + $side}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high} {
    odb::dbRow_destroy $row
  }
}

# Report the utilization
set die [$block getDieArea]
set free_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] - 4 * $side * $side
  - 3 * ($pitch - $side) * $side}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "rlc_chan"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "Floorplan: strip and band %.0f um2, cells and SRAMs %.0f um2, utilization %.1f%%" \
  $free_area $cell_area [expr {100.0 * $cell_area / $free_area}]]

# Swap in scan flops
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# Hold the far result stages at the middle of the band
# The register stage between a partition and the crossbar of the far lane stands near the
# middle of the 270 to 450 um between the partition's north pins and the lane's SRAM group, so
# that both halves fit in a cycle. Left to the placer, the stage of partition 0 for lane 1 sat
# at the lane and missed setup by 137 ps on the partition side. Two stages have nearly the
# same middle, so each pair of regions sits side by side, each 24 um wide, and the regions take
# the scan flops, so they follow the swap.
set band_bottom [expr {$strip + $side}]
set width [ord::dbu_to_microns [$die dx]]
foreach {partition lane side_offset} {0 1 -13 2 0 13 1 1 -13 3 0 13} {
  set pin_x [expr {$partition * $pitch + $side / 2}]
  set lane_x [expr {$lane == 0 ? $width / 4 : 3 * $width / 4}]
  set middle [expr {($pin_x + $lane_x) / 2 + $side_offset}]
  set name result_chan${partition}_lane${lane}
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$middle - 12}]] [ord::microns_to_dbu [expr {$band_bottom + 1}]] \
    [ord::microns_to_dbu [expr {$middle + 12}]] [ord::microns_to_dbu [expr {$band_bottom + 31}]]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_result_chan${partition}_lane${lane}.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Region %s at x %.0f um: %d cells" $name $middle $members]
}
