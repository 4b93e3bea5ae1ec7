# Constraints of the small hold cases

# Create the clock
create_clock -name core_clk -period 900 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk d}]
set_load 5 [get_ports q]
set_input_delay -clock core_clk -max 300 [get_ports d]
set_input_delay -clock core_clk -min 100 [get_ports d]
set_output_delay -clock core_clk -max 300 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]
