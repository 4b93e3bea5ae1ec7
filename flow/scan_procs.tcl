# Scan chain helpers

# Read a setting from Tcl or the environment
proc scan_setting { name } {
  if { [info exists ::$name] } {
    return [set ::$name]
  }
  set env_name [string toupper $name]
  if { [info exists ::env($env_name)] } {
    return $::env($env_name)
  }
  return ""
}

# Find the driver of a net
proc scan_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Sort a cell by its function
proc scan_cell_kind { master_name } {
  if { [regexp {^(BUF|HB|CKBUF)} $master_name] } {
    return buffer
  }
  if { [regexp {^(INV|CKINV)} $master_name] } {
    return inverter
  }
  if { [regexp {^ICG} $master_name] } {
    return gate
  }
  if { [regexp {^TIE(LO|HI)} $master_name] } {
    return tie
  }
  if { [regexp {^SDFH} $master_name] } {
    return scan_flop
  }
  return other
}

# Trace a clock pin back to its port
# Returns the port name and the number of inversions, or nothing for an unknown source.
proc scan_clock_source { iterm } {
  set inversions 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    switch [scan_cell_kind [[$inst getMaster] getName]] {
      buffer { set net [[$inst findITerm A] getNet] }
      inverter {
        set net [[$inst findITerm A] getNet]
        incr inversions
      }
      gate { set net [[$inst findITerm CLK] getNet] }
      default { return {} }
    }
  }
  return {}
}

# Trace a data pin back through buffers and inverters
proc scan_data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return NULL
    }
    set driver [scan_net_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set kind [scan_cell_kind [[$inst getMaster] getName]]
    if { $kind != "buffer" && $kind != "inverter" } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Find or make the net of a flop output
proc scan_output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Move a pin to a net
proc scan_connect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

