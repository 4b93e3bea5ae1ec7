# Steps of the hand-off's timing sessions

# Read one file of parasitics, for the whole design or for one instance
# The reader only warns where the file names a net or pin that the netlist lacks, so any
# warning counts as a mismatch.
proc read_parasitics {file args} {
  set source [expr {[llength $args] ? "$file for [lindex $args end]" : $file}]
  say "reading $source"
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "can't read $source: $message"
  }
  set warnings [lsearch -all -inline -nocase [split $text "\n"] *warning*]
  if {[llength $warnings] > 0} {
    stop "$source gave [llength $warnings] warnings, such as: [lindex $warnings 0]"
  }
}

# Find the worst path of a set of ports
proc worst_path {delay direction ports} {
  set found [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    return [list none none]
  }
  set path [lindex $found 0]
  set pin [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
  return [list [format %.2f [get_property $path slack]] [get_full_name $pin]]
}

# Time each port group into a table
# A group is a name and comma-separated port patterns. Its inputs and outputs are timed apart.
proc write_port_table {file groups} {
  set table [open $file.new w]
  puts $table "group\tkind\tslack_ps\tport"
  foreach entry $groups {
    lassign [split $entry :] group patterns
    foreach {side direction port_direction} {inputs from input outputs to output} {
      set ports [get_ports -quiet [split $patterns ,] -filter "direction == $port_direction"]
      if {[llength $ports] == 0} {
        continue
      }
      foreach {check delay} {setup max hold min} {
        lassign [worst_path $delay $direction $ports] slack port
        say "$group $side $check: worst slack $slack ps at $port over [llength $ports] ports"
        puts $table "$group $side\t$check\t$slack\t$port"
      }
    }
  }
  close $table
  file rename -force $file.new $file
}
