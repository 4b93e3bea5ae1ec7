include = ["signoff/rlc_top.limits.toml", "signoff/rlc_top.sources.toml"]
design = "design.json"

# Give each tool ten times its time-out, because the mutant check reads the whole block as one design,
# partitions included. Its equivalence proofs kept their CPU limits at this setting all the same.
patience = 10

# The partition's timing and layout views; an early run may point this at a placed partition's views
[vars]
views = "build/rlc_chan/abstract"
# The bench run that gives the activity for power; -D workload="test=mixed +seed=1" measures the mixed run
workload = "test=workload"

[files]
synth = "build/rlc_top/synth/rlc_top.v"
def = "build/rlc_top/final/rlc_top.def"
gds = "build/rlc_top/final/rlc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_top/shift.sdc"]

# Lanes and PHY ports in shift mode, held to their functional budgets from the mean clock arrival
[[timing.port]]
name = ["req0_*", "req1_*", "res0_*", "res1_*"]
modes = ["shift"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["dfi0_*", "dfi1_*", "dfi2_*", "dfi3_*"]
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.660]

# Scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en in shift mode, driven by the tester like the scan inputs
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macro/fakeram7_64x256.v"]

[[macro]]
name = "rlc_chan"
lef = "$views/rlc_chan.lef"
gds = "build/rlc_chan/final/rlc_chan.gds"
lib = { slow = "$views/rlc_chan_slow.lib", typical = "$views/rlc_chan_typical.lib", fast = "$views/rlc_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; their ports stand in the RTL with the outputs tied low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "the raw core reset reaches only the top's synchronizer u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "phy_rst_n*"]
to = ["u_chan*"]
modes = ["func"]
reason = "each partition takes the raw resets through synchronizers of its own, which its own sign-off checks"

[power]
workload = "$workload"
