# Lookup controller top level, constraints of the layout flow

# Create clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk0 -period 1876 [get_ports phy_clk0]
create_clock -name phy_clk1 -period 1876 [get_ports phy_clk1]
create_clock -name phy_clk2 -period 1876 [get_ports phy_clk2]
create_clock -name phy_clk3 -period 1876 [get_ports phy_clk3]

# Leave scan_en and test_mode free, so that placement buffers their nets, hold repair covers the
# shift paths into the scan inputs, and setup repair covers the reset pins' paths that test_mode
# opens in the shift mode. The sign-off modes hold both at 0 or 1.

# Bound the raw resets, which change at any time
set resets_held 0

# Scan ports carry no data in this mode, but the scan inputs of the flops stay timed.
# The partitions take 300 ps at their own pins, which leaves 200 ps for the route here.
set scan_input_delay 100
set scan_output_delay 100

# Read the budgets of both modes
source [file join [file dirname [info script]] common.sdc]
