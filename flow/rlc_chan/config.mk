# Partition rlc_chan

export DESIGN_NAME = rlc_chan
export DESIGN_NICKNAME = rlc_chan
include $(dir $(DESIGN_CONFIG))../common.mk
export LEVEL_DIR ?= $(PROJECT_DIR)/build/rlc_chan
export HOOK_DIR = $(PROJECT_DIR)/flow/rlc_chan

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib \
                         $(LIB_DIR)/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/rlc_chan.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rlc_chan/func.sdc

# Floorplan
export DIE_AREA = 0 0 $(CHAN_SIDE) $(CHAN_SIDE)
CORE_END := $(shell awk 'BEGIN { printf "%.3f", $(CHAN_SIDE) - 1.08 }')
export CORE_AREA = 1.08 1.08 $(CORE_END) $(CORE_END)
export FOOTPRINT_TCL = $(HOOK_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS_CORE = 0 1 2 3 4 5
export SCAN_CHAINS_PHY = 6 7
export SCAN_CHAIN_REPORT = $(LEVEL_DIR)/place/scan_chains.rpt
# The chains are ordered again after the clock tree, each clock gate's flops one after the other.
export SCAN_CHAIN_ORDER_REPORT = $(LEVEL_DIR)/cts/scan_chains.rpt
export SCAN_ORDER_BY_GATE = 1
