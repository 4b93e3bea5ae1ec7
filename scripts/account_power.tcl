# Power of one level on the workload

set level $::env(ACCOUNT_LEVEL)
set out $::env(ACCOUNT_OUT)
file mkdir $out

# Check the inputs
foreach file [concat $::env(ACCOUNT_LIBS) $::env(ACCOUNT_LEFS) [list $::env(ACCOUNT_DEF) $::env(ACCOUNT_SPEF) \
    $::env(ACCOUNT_SDC) $::env(ACCOUNT_ACTIVITY)]] {
  if {![file readable $file]} {
    puts "account power: missing input $file"
    exit 1
  }
}

# Read the typical views, the routed layout and its parasitics
puts "account power: reading the typical Liberty views of $level"
foreach lib $::env(ACCOUNT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ACCOUNT_LEFS) {
  read_lef $lef
}
puts "account power: reading $::env(ACCOUNT_DEF)"
read_def $::env(ACCOUNT_DEF)
puts "account power: reading $::env(ACCOUNT_SPEF)"
read_spef $::env(ACCOUNT_SPEF)

# Read the clocks, drivers and loads of the functional mode
puts "account power: reading $::env(ACCOUNT_SDC)"
read_sdc $::env(ACCOUNT_SDC)

# Remove the clocks
# A pin on a defined clock takes the clock's density in place of the workload's, which would count
# the gated branches and the clocks of the SRAMs as always running.
delete_clock [all_clocks]

# Annotate the workload's activity
# The file sets the density and duty of every pin and port that the workload's simulation counted,
# in an array of its own namespace, which must stand before the file is read.
namespace eval ::so {}
puts "account power: reading the activity $::env(ACCOUNT_ACTIVITY)"
source $::env(ACCOUNT_ACTIVITY)

# Write the power groups of the timer
report_power -digits 6 > $out/report_power.txt

# Write the power of each leaf instance and count the pins left without the workload's activity
puts "account power: writing the power of each instance"
set scene [sta::cmd_scene]
set table [open $out/power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set left [open $out/unannotated.txt w]
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      puts $left [get_full_name $pin]
      incr unannotated
    }
  }
}
close $table
close $left
puts "account power: $pins pins, $unannotated of them without the workload's activity"
if {$pins == 0 || $unannotated * 20 > $pins} {
  puts "account power: the activity covers less than 95% of the pins"
  exit 1
}

# Write the activity of the ports and of the partitions' pins
# The core clock's own density gives the scale, two transitions a cycle.
set activity [open $out/activity.tsv w]
puts $activity "object\tdensity\tduty\torigin"
set objects [get_ports *]
if {[llength $::env(ACCOUNT_PARTITIONS)] > 0} {
  foreach partition $::env(ACCOUNT_PARTITIONS) {
    set objects [concat $objects [get_pins -quiet $partition/*]]
  }
}
foreach object $objects {
  if {[get_property $object direction] eq "internal"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $object]]
  puts $activity [join [list $name {*}[get_property $object activity]] \t]
}
close $activity
puts "account power: wrote $out/power.tsv and $out/activity.tsv"
