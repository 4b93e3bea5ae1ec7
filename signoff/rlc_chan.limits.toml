# Channel partition (rlc_chan): the specification's limits.
# Hardened once and placed four times in rlc_top.

kind = "block"
kit = "asap7"

# Planned size: 67,000 cells at WINDOW_DEPTH = 48, held here at twice that.
cells = 134000

[limits]
# The 3% static drop per rail is shared: 1% inside the partition, 2% at the top.
ir_drop_pct = 1.0

[power]
# Macro power for the IR analysis, as the specification gives it
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 6.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# Longest bound on a clock-domain crossing: one core_clk period.
max_delay_ns = 0.9

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["phy_clk"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.056]

# Scan shift at 100 MHz in every domain
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["phy_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# PHY interface on the south edge, timed from the phy_clk pin edge,
# because the PHY launches and captures on its own clock at that pin.
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.660]
against = "pin"

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Partition outline at RTL freeze: 62% utilization at the floorplan gives 168.768 um square
[[goal]]
figure = "die_area_um2"
max = 28483
