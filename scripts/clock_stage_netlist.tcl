# Netlist and estimated parasitics of a layout stage

set database $::env(STAGE_DB)
set netlist $::env(STAGE_NETLIST)
set parasitics $::env(STAGE_SPEF)

proc say {text} {
  puts "clock_stage_netlist: $text"
  flush stdout
}

# Read the stage
if {![file readable $database]} {
  say "missing input $database: FAIL"
  exit 1
}
foreach lib $::env(STAGE_LIBS) {
  if {![file readable $lib]} {
    say "missing input $lib: FAIL"
    exit 1
  }
  read_liberty $lib
}
say "reading $database"
read_db $database

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog $netlist
say "wrote $netlist"

# Estimate the wires from the placement
# The stage has no routes yet, so these parasitics come from the cells' positions and the
# kit's layer values, not from an extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $parasitics
if {![file exists $parasitics] || [file size $parasitics] == 0} {
  say "no parasitics written to $parasitics: FAIL"
  exit 1
}
say "wrote $parasitics (estimated from the placement)"
