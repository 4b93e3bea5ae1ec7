# Lookup controller top level (rlc_top): the specification's limits.
# The four rlc_chan partitions are hardened blocks at this level.

kind = "block"
kit = "asap7"

# Planned size: 25,000 cells of top logic, held here at twice that.
cells = 50000

[limits]
# The 3% static drop per rail is shared: 2% at the top, 1% inside each partition.
ir_drop_pct = 2.0

[power]
# Macro power for the IR analysis, as the specification gives it
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M7"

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
name = ["phy_clk0", "phy_clk1", "phy_clk2", "phy_clk3"]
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
name = ["phy_clk0", "phy_clk1", "phy_clk2", "phy_clk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

# Request and result lanes on the north edge
[[timing.port]]
name = ["req0_*", "req1_*", "res0_*", "res1_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.450]

# PHY interfaces on the south edge, each timed from its own PHY clock pin edge
[[timing.port]]
name = ["dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.660]
against = "pin"

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained read throughput of the four channels: 15 results every 8 core cycles
[[goal]]
figure = "bench_read_results_per_kcycle"
min = 1875

# Block outline at RTL freeze: four partitions at 62% utilization in a row, channels of at
# most 12 um between them, the south strip and the north band as floorplanned
[[goal]]
figure = "die_area_um2"
max = 175600
