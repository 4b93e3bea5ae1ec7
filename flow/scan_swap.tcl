# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
puts "scan_swap: design [$block getName]"

# Find the scan enable port
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Drive the test enable of every clock gate from scan_en
# Synthesis ties the test enable of the gates that it infers low, which would stop their flops in
# shift mode. The gates of the RTL's wrapper already have scan_en there.
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^ICG} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set moved_gates 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if { $old_net == $scan_enable_net } {
    continue
  }
  if { $old_net != "NULL" } {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable_net
  incr moved_gates

  # Remove a tie cell that drives nothing else
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [regexp {^TIE} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
puts "scan_swap: $moved_gates clock gates take their test enable from scan_en"

# Sort the flops
set plain_flops {}
set scan_flops 0
set other_sequentials {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} $master_name] } {
    lappend plain_flops $inst
  } elseif { [regexp {^SDFH} $master_name] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend other_sequentials "[$inst getName] ($master_name)"
  }
}
if { [llength $other_sequentials] > 0 } {
  foreach line [lrange $other_sequentials 0 19] {
    puts "scan_swap: no scan twin for $line"
  }
  error "scan_swap: [llength $other_sequentials] sequential cells have no scan twin"
}
puts "scan_swap: [llength $plain_flops] flops to swap, $scan_flops scan flops already"
if { [llength $plain_flops] == 0 } {
  if { $scan_flops == 0 } {
    error "scan_swap: no DFFHQN flop found"
  }
  return
}

# Make the scan input tie
# One tie cell drives every scan input until the stitch takes them over.
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $plain_flops 0] getMaster] getName] -> tie_vt
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$tie_vt]
if { $tie_master == "NULL" } {
  error "scan_swap: no TIELOx1_ASAP7_75t_$tie_vt in the libraries"
}
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# Swap each flop
# DFFHQN and SDFH differ in their pin lists, so dbInst swapMaster refuses them:
# rebuild each flop under its own name with the same connections and place.
set swapped 0
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    error "scan_swap: no $scan_name for [$inst getName]"
  }

  set inst_name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect $tie_net
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  incr swapped
  if { $swapped % 10000 == 0 } {
    puts "scan_swap: $swapped flops swapped"
  }
}

puts "scan_swap: $swapped flops swapped to SDFH, SE on scan_en, SI tied low"
