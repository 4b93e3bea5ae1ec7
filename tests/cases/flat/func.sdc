# Constraints of the small flat cases

# Create clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk0 -period 1876 [get_ports phy_clk0]
create_clock -name phy_clk1 -period 1876 [get_ports phy_clk1]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks {phy_clk0 phy_clk1}]
set_clock_uncertainty -hold 8 [get_clocks {phy_clk0 phy_clk1}]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Request and result ports
set_input_delay -clock core_clk -max 400 [get_ports req]
set_input_delay -clock core_clk -min 120 [get_ports req]
set_output_delay -clock core_clk -max 400 [get_ports res]
set_output_delay -clock core_clk -min 0 [get_ports res]

# PHY ports, each timed from its own phy_clkN pin edge
foreach channel {0 1} {
    set phy_inputs [get_ports "dfi${channel}_rddata"]
    set phy_outputs [get_ports "dfi${channel}_wrdata"]
    set_input_delay -clock phy_clk$channel -max 750 $phy_inputs
    set_input_delay -clock phy_clk$channel -min 120 $phy_inputs
    set_output_delay -clock phy_clk$channel -max 660 $phy_outputs
    set_output_delay -clock phy_clk$channel -min 0 $phy_outputs
}
