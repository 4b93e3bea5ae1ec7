# Settings of both levels

export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR

# Cells
# The low threshold comes first, because the first one gives the taps, fill and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export GDS_ALLOW_EMPTY = fake.*

# Flops without a scan twin are barred, so that every register is a DFFHQN that the scan swap
# can turn into an SDFH. The clock gates and scan flops that the source and the swap place stay.
BARRED_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
override export DONT_USE_CELLS = $(BARRED_CELLS)

# Delay cells for hold repair after the clock tree
# HB1xp67 to HB4xp67 give more delay for their area than BUFx2 and BUFx4, which padded the scan
# and SRAM inputs past the hold-buffer area limit. Only that repair gets them, since setup repair
# and slew repair took them as port buffers and rebuffers.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/tools/pre_floorplan.tcl

# Floorplan
# Sizes and offsets are multiples of 0.576 um, the common pitch of M2 to M7, so that the
# partition's pins fall on the top's tracks. The partition is sized for its synthesized area at
# 62% of its core; the top keeps the strip, channels and band of the plan around it.
export CHAN_SIDE = 168.768
export CHAN_PITCH = 179.136
export STRIP_HEIGHT = 5.184
export BAND_HEIGHT = 72.576

# Repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Placement
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl

# Clock tree
# The skew limit of 40 ps leaves 20 of the partition's 60 to routing and the corners.
# Port budgets follow the tree, so repair after it runs in the hook, with the tree marked built.
# The tree takes SLVT buffers, which cut the partition's insertion against RVT ones.
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Repair on the global routes
# The project's hook repairs after global routing in place of the stock step, to take the delay
# cells for hold.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/global_route_repair.tcl

# Reports
export SKIP_REPORT_METRICS = 1
