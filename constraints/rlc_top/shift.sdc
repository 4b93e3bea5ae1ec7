# Lookup controller top level, scan shift mode

# Create clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name phy_clk0 -period 10000 [get_ports phy_clk0]
create_clock -name phy_clk1 -period 10000 [get_ports phy_clk1]
create_clock -name phy_clk2 -period 10000 [get_ports phy_clk2]
create_clock -name phy_clk3 -period 10000 [get_ports phy_clk3]

# Hold the scan flops' SE pins at 1, since this mode only shifts the chains
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
# Hold the clock gates' test pins at 0 in the timer, although scan_en holds every gate open here
# A case value of 1 on a kit clock gate's test pin disables the gate's arc for the rising clock,
# and every register behind the gate would go untimed. With 0 the gate keeps that arc, with the
# same delay, and only its enable is checked as in the functional mode.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
# Hold test_mode at 1, so that the reset pins reach the logic past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Hold the raw resets high, since the scan protocol keeps every reset deasserted while scan_en is
# high. The tester drives them only in capture cycles, which no mode of these constraints times.
set_case_analysis 1 [get_ports {core_rst_n phy_rst_n0 phy_rst_n1 phy_rst_n2 phy_rst_n3}]
set resets_held 1

# The tester takes 4 ns of each scan path at these pins
set scan_input_delay 4000
set scan_output_delay 4000

# Read the budgets of both modes
source [file join [file dirname [info script]] common.sdc]

# Give scan_en the budget of the scan inputs, since the tester drives it like them
set_input_delay {*}$core_outside -max $scan_input_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
