# Lookup controller top level, functional mode

# Create clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk0 -period 1876 [get_ports phy_clk0]
create_clock -name phy_clk1 -period 1876 [get_ports phy_clk1]
create_clock -name phy_clk2 -period 1876 [get_ports phy_clk2]
create_clock -name phy_clk3 -period 1876 [get_ports phy_clk3]

# Hold scan_en at 0, since the functional mode never shifts the chains
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, so that the logic takes its resets from the synchronizers
set_case_analysis 0 [get_ports test_mode]

# Bound the raw resets, which change at any time
set resets_held 0

# Scan ports carry no data in this mode, but the scan inputs of the flops stay timed.
# The partitions take 300 ps at their own pins, which leaves 200 ps for the route here.
set scan_input_delay 100
set scan_output_delay 100

# Read the budgets of both modes
source [file join [file dirname [info script]] common.sdc]
