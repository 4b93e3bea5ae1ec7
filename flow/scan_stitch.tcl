# Scan chain stitch

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
puts "scan_stitch: design [$block getName]"

# Read the chain settings
set domain_chains [dict create]
set setting_names [info vars ::scan_chains_*]
foreach env_name [array names ::env SCAN_CHAINS_*] {
  lappend setting_names [string tolower $env_name]
}
foreach setting [lsort -unique [string map {:: {}} $setting_names]] {
  regexp {^scan_chains_(.+)$} $setting -> domain
  set chains [scan_setting $setting]
  if { [llength $chains] > 0 } {
    dict set domain_chains "${domain}_clk" $chains
    puts "scan_stitch: clock ${domain}_clk takes chains $chains"
  }
}
if { [dict size $domain_chains] == 0 } {
  error "scan_stitch: no chains set (::scan_chains_<domain> or SCAN_CHAINS_<DOMAIN>)"
}
set report_file [scan_setting scan_chain_report]
if { $report_file == "" } {
  error "scan_stitch: no chain report file set (::scan_chain_report or SCAN_CHAIN_REPORT)"
}

# Collect the scan flops
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [scan_cell_kind $master_name] == "scan_flop" } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    puts "scan_stitch: not a scan flop: [$inst getName] ($master_name)"
    incr plain_flops
  }
}
if { $plain_flops > 0 } {
  error "scan_stitch: $plain_flops sequential cells are not scan flops"
}
puts "scan_stitch: [llength $flops] scan flops"

# Find the clock of each flop
set unknown_clocks 0
set domain_flops [dict create]
set flop_domain [dict create]
foreach inst $flops {
  set source [scan_clock_source [$inst findITerm CLK]]
  set name [$inst getName]
  if { $source == {} } {
    puts "scan_stitch: unknown clock at $name"
    incr unknown_clocks
    continue
  }
  lassign $source port inversions
  if { $inversions % 2 != 0 } {
    puts "scan_stitch: inverted $port at $name"
    incr unknown_clocks
    continue
  }
  if { ![dict exists $domain_chains $port] } {
    puts "scan_stitch: $name is on $port, which has no chains"
    incr unknown_clocks
    continue
  }
  dict lappend domain_flops $port $inst
  dict set flop_domain $name $port
}
if { $unknown_clocks > 0 } {
  error "scan_stitch: $unknown_clocks flops without a known clock"
}

# Mark the synchronizer first stages
set first_stages [dict create]
foreach inst $flops {
  set source [scan_data_source [$inst findITerm D]]
  if { $source == "NULL" } {
    continue
  }
  set source_name [$source getName]
  if { [dict exists $flop_domain $source_name] &&
       [dict get $flop_domain $source_name] != [dict get $flop_domain [$inst getName]] } {
    dict set first_stages [$inst getName] 1
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Order each domain's flops by location
# Each domain is cut into equal-count stripes by x, one a chain, and each
# stripe is walked in bands that alternate in direction.
set chain_order [dict create]
set chain_domain [dict create]
dict for {port chains} $domain_chains {
  if { ![dict exists $domain_flops $port] } {
    error "scan_stitch: chains $chains have no flop on $port"
  }
  set points {}
  foreach inst [dict get $domain_flops $port] {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend points [list $x $y $inst]
  }
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set chain_count [llength $chains]
  if { $count < $chain_count } {
    error "scan_stitch: $count flops on $port for $chain_count chains"
  }
  set start 0
  for { set k 0 } { $k < $chain_count } { incr k } {
    set end [expr { ($k + 1) * $count / $chain_count }]
    set stripe [lrange $points $start [expr { $end - 1 }]]
    set start $end

    set xs [lsort -integer [lmap point $stripe { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $stripe { lindex $point 1 }]]
    set width [expr { max(1, [lindex $xs end] - [lindex $xs 0]) }]
    set height [expr { max(1, [lindex $ys end] - [lindex $ys 0]) }]
    set band [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $stripe])) }]
    set keyed {}
    foreach point $stripe {
      lassign $point x y inst
      set row [expr { int(($y - [lindex $ys 0]) / $band) }]
      set along [expr { $row % 2 == 0 ? $x : -$x }]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order [lmap point $keyed { lindex $point 2 }]

    # Move a first stage off the chain end
    if { [dict exists $first_stages [[lindex $order end] getName]] } {
      for { set j [expr { [llength $order] - 2 }] } { $j >= 0 } { incr j -1 } {
        if { ![dict exists $first_stages [[lindex $order $j] getName]] } {
          break
        }
      }
      if { $j < 0 } {
        error "scan_stitch: chain [lindex $chains $k] holds only synchronizer first stages"
      }
      set moved [lindex $order $j]
      set order [lreplace $order $j $j]
      lappend order $moved
    }

    set chain [lindex $chains $k]
    if { [dict exists $chain_order $chain] } {
      error "scan_stitch: chain $chain is set for two clocks"
    }
    dict set chain_order $chain $order
    dict set chain_domain $chain $port
  }
}

# Connect the chains
set tie_removed 0
dict for {chain order} $chain_order {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous_net $in_net
  foreach inst $order {
    scan_connect [$inst findITerm SI] $previous_net
    set previous_net [scan_output_net $block $inst]
  }

  # Remove the tie path that held scan_out low
  set out_net [$out_port getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  if { [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 1 } {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
  }
  set net $out_net
  while { $net != "NULL" } {
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    if { $net != $out_net && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      break
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind [[$inst getMaster] getName]]
    if { $kind != "buffer" && $kind != "tie" } {
      error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie"
    }
    set input_net NULL
    if { $kind == "buffer" } {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if { $net != $out_net } {
      odb::dbNet_destroy $net
    }
    incr tie_removed
    set net $input_net
  }

  # Drive scan_out from the chain end
  set last [lindex $order end]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> buffer_vt
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$buffer_vt]
  if { $buffer_master == "NULL" } {
    error "scan_stitch: no BUFx2_ASAP7_75t_$buffer_vt in the libraries"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  # Place the buffer at the port, inside the core, and leave the wire from the chain end to repair
  # A buffer at the chain end left up to 36 fF of wire behind the port, and the level above then
  # saw over 320 ps of slew at the pin through the timing view.
  set pin_box [$out_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain on [dict get $chain_domain $chain], [llength $order] flops"
}

puts "scan_stitch: $tie_removed cells of the scan_out ties removed"

# Remove the scan input tie
set tie_net [$block findNet scan_si_tie]
if { $tie_net != "NULL" } {
  set loads [expr { [llength [$tie_net getITerms]] - 1 }]
  if { $loads > 0 } {
    error "scan_stitch: $loads pins still on scan_si_tie"
  }
  set tie_inst [$block findInst scan_si_tie]
  if { $tie_inst != "NULL" } {
    odb::dbInst_destroy $tie_inst
  }
  odb::dbNet_destroy $tie_net
}

# Write the chain report
set microns [$block getDbUnitsPerMicron]
set report [open $report_file w]
puts $report [format "%-6s %-10s %7s %9s  %-40s %s" chain domain length wire_um first last]
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  set wire 0
  for { set k 1 } { $k < [llength $order] } { incr k } {
    lassign [[lindex $order [expr { $k - 1 }]] getLocation] x1 y1
    lassign [[lindex $order $k] getLocation] x2 y2
    set wire [expr { $wire + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  puts $report [format "%-6s %-10s %7d %9.0f  %-40s %s" $chain [dict get $chain_domain $chain] \
    [llength $order] [expr { double($wire) / $microns }] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
close $report
puts "scan_stitch: [dict size $chain_order] chains written to $report_file"

# Connect the supply pins of the new buffers
global_connect
