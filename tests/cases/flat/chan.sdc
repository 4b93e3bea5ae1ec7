# Constraints of the small partition that the flat timing takes over

# PHY port
set phy_inputs [get_ports dfi_rddata]
set phy_outputs [get_ports dfi_wrdata]
set_input_delay -clock phy_clk -max 800 $phy_inputs
set_input_delay -clock phy_clk -min 0 $phy_inputs
set_output_delay -clock phy_clk -max 760 $phy_outputs
set_output_delay -clock phy_clk -min 0 $phy_outputs

# Crossings between core_clk and phy_clk
set_max_delay -ignore_clock_latency 800 -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_max_delay -ignore_clock_latency 900 -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]
