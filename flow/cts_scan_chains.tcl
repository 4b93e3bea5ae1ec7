# Scan chain order by clock leaf

source [file join [file dirname [info script]] scan_procs.tcl]

# Find the scan input that a net reaches through buffers and inverters
proc scan_chain_head { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 100 && [llength $nets] > 0 } { incr depth } {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set kind [scan_cell_kind [[$inst getMaster] getName]]
        if { $kind == "scan_flop" && [[$iterm getMTerm] getName] == "SI" } {
          return $inst
        }
        if { $kind == "buffer" || $kind == "inverter" } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend next_nets $output
          }
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

# Remove buffers and inverters left without a load
proc scan_drop_unloaded { block net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind [[$inst getMaster] getName]]
    if { $kind != "buffer" && $kind != "inverter" } {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_dropped_cells
    set net $input_net
  }
}

# Find the clock gate above a clock pin, or nothing for a flop on the ungated tree
proc scan_clock_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind [[$inst getMaster] getName]]
    if { $kind == "gate" } {
      return [$inst getName]
    }
    if { $kind != "buffer" && $kind != "inverter" } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Center of an instance
proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order items {x y payload} along rows that alternate in direction
proc scan_serpentine { items } {
  if { [llength $items] < 2 } {
    return [lmap item $items { lindex $item 2 }]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr { max(1, [lindex $xs end] - [lindex $xs 0]) }]
  set height [expr { max(1, [lindex $ys end] - [lindex $ys 0]) }]
  set band [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $items])) }]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr { int(($y - [lindex $ys 0]) / $band) }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along $payload]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

set block [ord::get_db_block]
puts "scan_order: design [$block getName]"
set ::scan_dropped_cells 0

# Read the chain settings
set domain_chains [dict create]
foreach env_name [lsort [array names ::env SCAN_CHAINS_*]] {
  regexp {^SCAN_CHAINS_(.+)$} $env_name -> domain
  dict set domain_chains "[string tolower $domain]_clk" $::env($env_name)
}
if { [dict size $domain_chains] == 0 } {
  error "scan_order: no chains set (SCAN_CHAINS_<DOMAIN>)"
}
if { ![info exists ::env(SCAN_CHAIN_ORDER_REPORT)] } {
  error "scan_order: SCAN_CHAIN_ORDER_REPORT is not set"
}

# Mark the synchronizer first stages
set first_stages [dict create]
foreach inst [$block getInsts] {
  if { [scan_cell_kind [[$inst getMaster] getName]] != "scan_flop" } {
    continue
  }
  set source [scan_data_source [$inst findITerm D]]
  if { $source == "NULL" || [scan_cell_kind [[$source getMaster] getName]] != "scan_flop" } {
    continue
  }
  if { [lindex [scan_clock_source [$inst findITerm CLK]] 0] != [lindex [scan_clock_source [$source findITerm CLK]] 0] } {
    dict set first_stages [$inst getName] 1
  }
}

set microns [$block getDbUnitsPerMicron]
set report [open $::env(SCAN_CHAIN_ORDER_REPORT) w]
puts $report [format "%-6s %-10s %7s %9s  %-40s %s" chain domain length wire_um first last]
set crossings_before 0
set crossings_after 0

dict for {domain chains} $domain_chains {
  set chains [lsort -integer $chains]
  set domain_flops {}
  set heads [dict create]
  set attaches [dict create]
  set lengths [dict create]

  foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if { $in_port == "NULL" || $out_port == "NULL" } {
      error "scan_order: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # Walk the chain as stitched
    set head [scan_chain_head [$in_port getNet]]
    if { $head == "NULL" } {
      error "scan_order: scan_in\[$chain\] reaches no scan flop"
    }
    set order [list $head]
    set seen [dict create [$head getName] 1]
    set inst $head
    while { 1 } {
      set next [scan_chain_head [[$inst findITerm QN] getNet]]
      if { $next == "NULL" } {
        break
      }
      if { [dict exists $seen [$next getName]] } {
        error "scan_order: chain $chain loops at [$next getName]"
      }
      dict set seen [$next getName] 1
      lappend order $next
      set inst $next
    }

    # Take the input of the buffer at scan_out as the chain's end
    # The repair buffers between the old chain end and that buffer are dropped once unloaded, and
    # the new wire is left to the repair after global routing.
    set driver [scan_net_driver [$out_port getNet]]
    if { $driver == "NULL" || [scan_cell_kind [[[$driver getInst] getMaster] getName]] != "buffer" } {
      error "scan_order: scan_out\[$chain\] is not driven by a buffer"
    }
    set attach [[$driver getInst] findITerm A]

    dict set heads $chain [[$head findITerm SI] getNet]
    dict set attaches $chain $attach
    dict set lengths $chain [llength $order]
    lappend domain_flops {*}$order
  }

  # Link each clock gate's flops one after the other, chain by chain
  # A shift link between two gates' branches of the tree has little common clock path, and the
  # skew between the branches moves by tens of picoseconds from the estimate of the tree to the
  # routed clock, so such links take hold buffers. Inside a gate's branch the links keep its
  # common path.
  set gate_of [dict create]
  set gates [dict create]
  foreach inst $domain_flops {
    set gate [scan_clock_gate [$inst findITerm CLK]]
    dict set gate_of [$inst getName] $gate
    dict set gates $gate 1
  }
  set new_order {}
  set start 0
  foreach chain $chains {
    set end [expr { $start + [dict get $lengths $chain] }]
    set groups [dict create]
    set items {}
    foreach inst [lrange $domain_flops $start [expr { $end - 1 }]] {
      set gate [dict get $gate_of [$inst getName]]
      if { $gate eq "" } {
        lappend items [concat [scan_center $inst] [list [list $inst]]]
      } else {
        dict lappend groups $gate $inst
      }
    }
    dict for {gate members} $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [scan_center $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      lappend items [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $members]
    }

    # Order the ungated flops and the gates' groups along rows, and each group along its own rows
    set last_x ""
    foreach members [scan_serpentine $items] {
      if { [llength $members] > 1 } {
        set members [scan_serpentine [lmap inst $members { concat [scan_center $inst] $inst }]]
        if { $last_x ne "" } {
          lassign [scan_center [lindex $members 0]] first_x first_y
          lassign [scan_center [lindex $members end]] end_x end_y
          if { abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y) } {
            set members [lreverse $members]
          }
        }
      }
      lappend new_order {*}$members
      lassign [scan_center [lindex $members end]] last_x last_y
    }
    set start $end
  }

  # Count the links between gates
  foreach {list_name counter} {domain_flops crossings_before new_order crossings_after} {
    set previous_gate ""
    set first 1
    foreach inst [set $list_name] {
      set gate [dict get $gate_of [$inst getName]]
      if { !$first && $gate ne $previous_gate } {
        incr $counter
      }
      set previous_gate $gate
      set first 0
    }
  }

  # Connect the chains, each with its own flops
  set old_nets {}
  set start 0
  foreach chain $chains {
    set end [expr { $start + [dict get $lengths $chain] }]
    set chain_order [lrange $new_order $start [expr { $end - 1 }]]
    set start $end

    # Move a first stage off the chain end
    if { [dict exists $first_stages [[lindex $chain_order end] getName]] } {
      for { set j [expr { [llength $chain_order] - 2 }] } { $j >= 0 } { incr j -1 } {
        if { ![dict exists $first_stages [[lindex $chain_order $j] getName]] } {
          break
        }
      }
      if { $j < 0 } {
        error "scan_order: chain $chain holds only synchronizer first stages"
      }
      set moved [lindex $chain_order $j]
      set chain_order [lreplace $chain_order $j $j]
      lappend chain_order $moved
    }

    # Connect each scan input to the flop before it
    set previous_net [dict get $heads $chain]
    foreach inst $chain_order {
      set si [$inst findITerm SI]
      set net [$si getNet]
      if { $net != $previous_net } {
        lappend old_nets $net
        scan_connect $si $previous_net
      }
      set previous_net [scan_output_net $block $inst]
    }

    # Take scan_out from the new chain end
    set attach [dict get $attaches $chain]
    set old_attach_net [$attach getNet]
    if { $old_attach_net != $previous_net } {
      scan_connect $attach $previous_net
      lappend old_nets $old_attach_net
    }

    # Write the chain's row
    set wire 0
    for { set k 1 } { $k < [llength $chain_order] } { incr k } {
      lassign [[lindex $chain_order [expr { $k - 1 }]] getLocation] x1 y1
      lassign [[lindex $chain_order $k] getLocation] x2 y2
      set wire [expr { $wire + abs($x2 - $x1) + abs($y2 - $y1) }]
    }
    puts $report [format "%-6s %-10s %7d %9.0f  %-40s %s" $chain $domain [llength $chain_order] \
      [expr { double($wire) / $microns }] [[lindex $chain_order 0] getName] [[lindex $chain_order end] getName]]
    puts "scan_order: chain $chain on $domain, [llength $chain_order] flops"
  }

  # Remove the buffers of the old links once every chain of the domain is connected
  foreach net [lsort -unique $old_nets] {
    if { [$block findNet [$net getName]] != "NULL" } {
      scan_drop_unloaded $block $net
    }
  }
  puts "scan_order: $domain has [expr { [dict size $gates] - [dict exists $gates {}] }] clock gates over its flops"
}
close $report
puts "scan_order: $crossings_before links between gate branches before, $crossings_after after"
puts "scan_order: $::scan_dropped_cells buffers and inverters dropped from old links"
puts "scan_order: [dict size $first_stages] synchronizer first stages kept off the chain ends"
