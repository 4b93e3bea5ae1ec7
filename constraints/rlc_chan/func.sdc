# Channel partition, functional mode

# Create clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk -period 1876 [get_ports phy_clk]

# Hold scan_en at 0, since the functional mode never shifts the chains
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, so that the logic takes its resets from the synchronizers
set_case_analysis 0 [get_ports test_mode]

# Bound the raw resets, which change at any time
set resets_held 0

# Time the PHY port from the phy_clk pin edge, where the PHY launches and captures
set phy_from_pin 1

# Scan ports carry no data in this mode, but the scan inputs of the flops stay timed.
# Their small budgets leave the top 200 ps for its route to the chain ends.
set scan_input_delay 300
set scan_output_delay 300

# Read the budgets of both modes
source [file join [file dirname [info script]] common.sdc]
