# Flat timing across the partitions

FLAT = build/checks/flat
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_THREADS = 4
FLAT_TIMEOUT ?= 3600
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# Timer of the sessions
# The router's timer takes the flat block in under 3 GB and a minute a session. OpenSTA
# (FLAT_TIMER=sta) gave the same worst slacks within 4 ps in a trial, but it needs about 10 GB and
# a quarter of an hour a session, so run it only where the machine has that room.
FLAT_TIMER ?= router
flat_session_router = $(call flow_script,flow/rlc_top/config.mk,$(FLAT)/orfs,$(rlc_top_FLOW_SDC),scripts/flat_timing.tcl,flat_session)
flat_session_sta = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# Liberty files of one corner, FF or SS, in the three thresholds, and the SRAMs' typical views
flat_libs = $(foreach vt,L R SL,$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeram7_64x256.lib

# Final netlists and parasitics of both levels
FLAT_TOP_NETLIST = build/rlc_top/final/rlc_top.v
FLAT_TOP_SPEF = build/rlc_top/orfs/results/asap7/rlc_top/base/6_final.spef
FLAT_CHAN_NETLIST = build/rlc_chan/final/rlc_chan.v
FLAT_CHAN_SPEF = build/rlc_chan/orfs/results/asap7/rlc_chan/base/6_final.spef
FLAT_CHAN_INSTANCES = u_chan0 u_chan1 u_chan2 u_chan3

# Settings of every session
# Taps have no timing view. The SRAMs' clock pins count in the insertion, not in the skew.
flat_settings = FLAT_SESSION='$(flat_session_$(FLAT_TIMER))' FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
  FLAT_SLOW_LIBS="$(call flat_libs,SS)" FLAT_FAST_LIBS="$(call flat_libs,FF)" \
  FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_TOP=rlc_top FLAT_SDC_DIR=constraints/rlc_top \
  FLAT_TOP_BUDGETS=constraints/rlc_top/common.sdc FLAT_CHAN_SDC=constraints/rlc_chan/common.sdc \
  FLAT_PHYSICAL_CELLS="TAPCELL_* FILLER* DECAP*" FLAT_SRAM_CELLS="fakeregfile_128x64 fakeram7_64x256" \
  FLAT_OFFSETS=doc/offsets.csv FLAT_CORE_INSERTION_MAX=650 FLAT_PHY_INSERTION_MAX=380 FLAT_SKEW_MAX=120

# Inputs of one run: top netlist, top parasitics
flat_inputs = FLAT_TOP_NETLIST=$(1) FLAT_TOP_SPEF=$(2) FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) \
  FLAT_CHAN_SPEF=$(FLAT_CHAN_SPEF) FLAT_CHAN_INSTANCES="$(FLAT_CHAN_INSTANCES)"

.PHONY: flat-timing flat-timing-cts flat-timing-bad-case

# Time the final block
flat-timing:
	@mkdir -p $(FLAT)
	@echo "flat timing of the final block into $(FLAT), timer $(FLAT_TIMER)"
	@env $(flat_settings) $(call flat_inputs,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)) scripts/flat_timing.sh $(FLAT)

# Top of the clock tree stage, with the wires estimated from the placement
# The top is timed at this stage until it is routed. Its netlist and parasitics are written from a
# copy of the stage's database, which a layout run may rewrite at any time.
FLAT_STAGE = $(FLAT)/cts/stage
FLAT_STAGE_DB = build/rlc_top/orfs/results/asap7/rlc_top/base/4_cts.odb

$(FLAT_STAGE)/rlc_top.v $(FLAT_STAGE)/rlc_top.spef &: $(FLAT_STAGE_DB) scripts/flat_stage_netlist.tcl
	@mkdir -p $(FLAT_STAGE)
	@echo "netlist and estimated parasitics of the top at its clock tree stage into $(FLAT_STAGE)"
	cp $(FLAT_STAGE_DB) $(FLAT_STAGE)/4_cts.odb
	cmp -s $(FLAT_STAGE_DB) $(FLAT_STAGE)/4_cts.odb
	@FLAT_STAGE_DB=$(FLAT_STAGE)/4_cts.odb FLAT_STAGE_LIBS="$(call flat_libs,SS)" \
	  FLAT_STAGE_NETLIST=$(FLAT_STAGE)/rlc_top.v FLAT_STAGE_SPEF=$(FLAT_STAGE)/rlc_top.spef \
	  $(call flow_script,flow/rlc_top/config.mk,$(FLAT)/cts/orfs,$(rlc_top_FLOW_SDC),scripts/flat_stage_netlist.tcl,flat_stage) \
	  > $(FLAT_STAGE)/stage_netlist.log 2>&1 || (tail -20 $(FLAT_STAGE)/stage_netlist.log; exit 1)

flat-timing-cts: $(FLAT_STAGE)/rlc_top.v $(FLAT_STAGE)/rlc_top.spef
	@echo "flat timing of the block with the top at its clock tree stage into $(FLAT)/cts, timer $(FLAT_TIMER)"
	@env $(flat_settings) $(call flat_inputs,$(FLAT_STAGE)/rlc_top.v,$(FLAT_STAGE)/rlc_top.spef) \
	  scripts/flat_timing.sh $(FLAT)/cts

# Bad inputs, each of which the flat timing must fail
# The small cases run first. Then the block is timed with the last partition's parasitics left
# out, on the final files, or with FLAT_CASE_STAGE=cts on the top's clock tree stage.
FLAT_CASE_STAGE ?= final
FLAT_CASE_TOP = $(if $(filter cts,$(FLAT_CASE_STAGE)),$(FLAT_STAGE)/rlc_top.v $(FLAT_STAGE)/rlc_top.spef,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF))

flat-timing-bad-case: $(if $(filter cts,$(FLAT_CASE_STAGE)),$(FLAT_STAGE)/rlc_top.v $(FLAT_STAGE)/rlc_top.spef)
	@mkdir -p $(FLAT)/cases
	@echo "bad cases of the flat timing into $(FLAT)/cases, the block at its $(FLAT_CASE_STAGE) stage, timer $(FLAT_TIMER)"
	@env $(flat_settings) $(call flat_inputs,$(word 1,$(FLAT_CASE_TOP)),$(word 2,$(FLAT_CASE_TOP))) \
	  tests/cases/flat_cases.sh $(FLAT)/cases
