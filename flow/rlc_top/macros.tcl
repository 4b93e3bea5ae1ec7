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
# A side of pins holds about 150 signals on M4, which escape on M3 and M5 within about 12 um, so
# two pin sides that face each other need about 25 um between them. Channels of 10 um between
# facing pins overflowed at the first detailed route. The group is therefore spread along the
# north edge in back-to-back pairs one bump column (50 um) apart, with every pin side facing at
# least 33 um of open band, and the fifth SRAM faces the nearer pair. The east group is the
# mirror image.
proc place_reorder_group {names center top mirrored} {
  set sram_width 8.36
  set pitch 50.0
  set y [expr {floor(($top - 1.08 - 33.6) / 0.27) * 0.27}]
  set offsets [list [expr {-$pitch - $sram_width}] [expr {-$pitch}] [expr {-$sram_width}] 0 [expr {$pitch - $sram_width / 2}]]
  set facing {R0 MY R0 MY R0}
  foreach name $names offset $offsets orient $facing {
    if {$mirrored} {
      set x [expr {$center - $offset - $sram_width}]
      set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    } else {
      set x [expr {$center + $offset}]
    }
    set x [expr {floor($x / 0.054) * 0.054}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
}

# Place both reorder groups
place_reorder_group [macros_of fakeregfile_128x64 u_rob0.*] [expr {$width / 4}] $height 0
place_reorder_group [macros_of fakeregfile_128x64 u_rob1.*] [expr {3 * $width / 4}] $height 1
