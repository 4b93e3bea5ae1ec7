# Channel partition, constraints of the layout flow

# Create clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk -period 1876 [get_ports phy_clk]

# Leave scan_en and test_mode free, so that placement buffers their nets, hold repair covers the
# shift paths into the scan inputs, and setup repair covers the reset pins' paths that test_mode
# opens in the shift mode. The sign-off modes hold both at 0 or 1.

# Bound the raw resets, which change at any time
set resets_held 0

# Time the PHY port from the phy_clk pin edge, where the PHY launches and captures
set phy_from_pin 1

# Scan ports carry no data in this mode, but the scan inputs of the flops stay timed.
# Their small budgets leave the top 200 ps for its route to the chain ends.
set scan_input_delay 300
set scan_output_delay 300

# Hold the slew at the output ports for the top
# The top sees the slew that the partition's wire gives at each output pin, with its own load
# behind it. An output buffer placed 144 um from its port gave 414 ps at the top's pins
# (rs1_data[89], SS) against the limit of 320 ps, with only the partition's 5 fF load here.
set_max_transition 200 [all_outputs]

# Read the budgets of both modes
source [file join [file dirname [info script]] common.sdc]
