include = "signoff/rlc_chan.limits.toml"
design = "designs/rlc_chan.json"

# The bench run that gives the activity for power; -D workload="test=mixed +seed=1" measures the mixed run
[vars]
workload = "test=workload"

[files]
synth = "build/rlc_chan/synth/rlc_chan.v"
def = "build/rlc_chan/final/rlc_chan.def"
gds = "build/rlc_chan/final/rlc_chan.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlc_chan/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_chan/shift.sdc"]

# Request and result ports against the top's band, in both modes
[[timing.port]]
name = ["rq_*"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rs0_*", "rs1_*"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# PHY port in shift mode, from the mean clock arrival
[[timing.port]]
name = ["dfi_*"]
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.660]

# Scan ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan_en in shift mode, driven by the tester like the scan inputs
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macro/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macro/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; their ports stand in the RTL with the outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_crossing.write_gray", "u_cmd_crossing.read_gray", "u_ret_crossing.write_gray", "u_ret_crossing.read_gray"]
reason = "Gray-coded FIFO pointers, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_phy_seq.cycle_toggle"]
reason = "the phy_clk cycle toggle of the refresh count, taken through a two-stage synchronizer. Each value lasts a phy_clk cycle, longer than a core cycle, so every change is seen."

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.storage_row[*].word", "u_ret_crossing.storage_row[*].word"]
reason = "FIFO words, loaded on the reading side only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n"]
to = ["u_core_reset_sync.*", "u_chan_core_reset_sync.*", "u_chan_phy_reset_sync.*"]
modes = ["func"]
reason = "the raw resets reach only u_core_reset_sync, u_chan_core_reset_sync and u_chan_phy_reset_sync"

[power]
workload = "$workload"
