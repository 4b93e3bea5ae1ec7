# Constraints of the small clock cases

# Create the clocks
create_clock -name core_clk -period 900 [get_ports core_clk]
create_clock -name phy_clk -period 1876 [get_ports phy_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk -max 300 [get_ports d]
set_input_delay -clock core_clk -min 0 [get_ports d]
set_output_delay -clock core_clk -max 300 [get_ports {q g}]
set_output_delay -clock core_clk -min 0 [get_ports {q g}]
set_output_delay -clock phy_clk -max 300 [get_ports p]
set_output_delay -clock phy_clk -min 0 [get_ports p]
