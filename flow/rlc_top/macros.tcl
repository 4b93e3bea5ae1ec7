# Macros of the top

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Place the partitions
set partitions [macros_of rlc_chan *]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  place_macro -macro_name $name -location [list [expr {$index * $::env(CHAN_PITCH)}] $::env(STRIP_HEIGHT)] -orientation R0 -exact
}

# Place one reorder group
# The group is spread along the north edge in back-to-back pairs one bump column (50 um) apart,
# and the fifth SRAM faces the nearer pair, so that every pin side faces at least 33 um of open
# band. With the five SRAMs 10 um apart the global route overflowed under the group, twice as
# much as with this spread. The east group is the mirror image.
# Every SRAM stands at the same phase of the M5 tracks, 0.030 um past a multiple of their
# 0.048 um pitch, which is the phase of two SRAMs that routed clean. Two SRAMs at other phases
# left 560 corner-spacing faults between their signal pins' access wires and their own M4
# supply pins.
proc place_reorder_group {names center top mirrored} {
  set pitch_m5 0.048
  set phase 0.030
  set sram_step [expr {ceil(8.36 / $pitch_m5) * $pitch_m5}]
  set pitch [expr {round(50.0 / $pitch_m5) * $pitch_m5}]
  set center [expr {$phase + round(($center - $phase) / $pitch_m5) * $pitch_m5}]
  set y [expr {floor(($top - 1.08 - 33.6) / 0.27) * 0.27}]
  set offsets [list [expr {-$pitch - $sram_step}] [expr {-$pitch}] [expr {-$sram_step}] 0 \
    [expr {$pitch - round($sram_step / 2 / $pitch_m5) * $pitch_m5}]]
  set facing {R0 MY R0 MY R0}
  foreach name $names offset $offsets orient $facing {
    if {$mirrored} {
      set x [expr {$center - $offset - $sram_step}]
      set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    } else {
      set x [expr {$center + $offset}]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] $y] -orientation $orient -exact
  }
}

# Place both reorder groups
place_reorder_group [macros_of fakeregfile_128x64 u_rob0.*] [expr {$width / 4}] $height 0
place_reorder_group [macros_of fakeregfile_128x64 u_rob1.*] [expr {3 * $width / 4}] $height 1
