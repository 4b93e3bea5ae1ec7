# Netlist and estimated parasitics of a saved stage

set database $::env(FLAT_STAGE_DB)
set netlist $::env(FLAT_STAGE_NETLIST)
set parasitics $::env(FLAT_STAGE_SPEF)
puts "flat_stage_netlist: reading $database"
if {![file readable $database]} {
  puts "flat_stage_netlist: missing input $database: FAIL"
  exit 1
}

# Read the libraries and the stage
foreach lib $::env(FLAT_STAGE_LIBS) {
  read_liberty $lib
}
read_db $database

# Write the netlist and the placement estimate of its wires
source $::env(SET_RC_TCL)
estimate_parasitics -placement -spef_file $parasitics
write_verilog $netlist
puts "flat_stage_netlist: wrote $netlist and $parasitics"
