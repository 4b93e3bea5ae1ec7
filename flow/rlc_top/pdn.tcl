# Power grid of the top

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and mesh
# The M6 to M7 and M8 to M9 vias get wider cut pitches, since the default arrays break the
# via spacing rules.
# The M9 straps become the block's supply pins, where the chip's bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
# Pack M8 and M9 at their spacing limit, to put straps of each net under every bump and spread its current.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Find the span of a reorder group
proc reorder_group_span {pattern} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
      lappend edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
    }
  }
  if {[llength $edges] == 0} {
    error "no SRAM of the reorder group $pattern"
  }
  set edges [lsort -real $edges]
  return [list [lindex $edges 0] [lindex $edges end]]
}

# Triple the M5 straps over both reorder groups
# Each group draws 15 mW in about 1,400 um2, and rows ending beside its SRAMs were up to 5.4 um from a strap.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach pattern {u_rob0.* u_rob1.*} {
  lassign [reorder_group_span $pattern] west east
  set first [expr {floor(($west - $core_x) / 5.4) - 1}]
  set count [expr {int(ceil(($east - $west) / 5.4)) + 3}]
  foreach shift {1.8 3.6} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$first * 5.4 + 0.3 + $shift}] -number_of_straps $count
  }
}

# Strap the partitions' M6 pins
define_pdn_grid -name partition -macro -cells rlc_chan -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# Strap the SRAMs' M4 pins
# The halo keeps the core's M5 straps and their via stacks to the rails 2 um clear of every
# SRAM, as far as the rows allow. A strap 0.26 um in front of a pin side, with a via stack on
# every rail, hemmed the pins in and left 600 router violations there.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo 2 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Strap each SRAM on M7 as well
# The core's M7 pitch of 10.8 um leaves an 8.36 um wide SRAM with one pair or none, so its
# current ran along the M6 straps and it dropped 2.03% on VSS, the most of the top.
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 2.88 -offset 0.4
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
