# Top rlc_top

export DESIGN_NAME = rlc_top
export DESIGN_NICKNAME = rlc_top
include $(dir $(DESIGN_CONFIG))../common.mk
export LEVEL_DIR ?= $(PROJECT_DIR)/build/rlc_top
export HOOK_DIR = $(PROJECT_DIR)/flow/rlc_top
export ABSTRACT_DIR = $(PROJECT_DIR)/build/rlc_chan/abstract

# Macros and the partition's abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(ABSTRACT_DIR)/rlc_chan.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rlc_chan/final/rlc_chan.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ABSTRACT_DIR)/rlc_chan_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ABSTRACT_DIR)/rlc_chan_fast.lib

# Synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/rlc_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlc_top/func.sdc

# Floorplan
# South strip, a row of four partitions with channels between them, and the north band.
# The width is rounded up to the 1.728 um that both the sites and the track pitch divide.
TOP_WIDTH := $(shell awk 'BEGIN { w = 3 * $(CHAN_PITCH) + $(CHAN_SIDE); n = int(w / 1.728); \
  if (n * 1.728 < w - 1e-6) n++; printf "%.3f", n * 1.728 }')
TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(STRIP_HEIGHT) + $(CHAN_SIDE) + $(BAND_HEIGHT) }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(HOOK_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOK_DIR)/place.tcl
export SCAN_CHAINS_CORE = 0 1 2 3
export SCAN_CHAIN_REPORT = $(LEVEL_DIR)/place/scan_chains.rpt
# The chains are ordered again after the clock tree, each clock gate's flops one after the other.
export SCAN_CHAIN_ORDER_REPORT = $(LEVEL_DIR)/cts/scan_chains.rpt
export SCAN_ORDER_BY_GATE = 1

# Final report
# M8 and M9 carry the top's mesh and need resistance values for the drop analysis.
export PRE_FINAL_REPORT_TCL = $(HOOK_DIR)/pre_final.tcl

# Clock tree
# The top lays its own core_clk trunk and PHY clock buffers before the tree builder runs.
export PRE_CTS_TCL = $(HOOK_DIR)/cts_trunk.tcl

# Routing
# The repair on the routed top aims for 50 ps of setup slack. The flat timing counts the port
# budgets from the mean clock arrival of the whole block, which at SS lies 28 ps after that of
# the top's own registers, so the lane inputs' paths need that much more than the top alone.
export ROUTE_SETUP_MARGIN = 50
