# Cells and power of each level, measured on a build's layouts

# Build folder of the layouts and their sign-off, which a release build may replace
ACCOUNT_BUILD ?= build
ACCOUNT = build/account
ACCOUNT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ACCOUNT_LEF = $(FLOW_HOME)/platforms/asap7/lef
ACCOUNT_THREADS = 4

# Run-time copies of the macros' typical views with their clock-to-output arcs as combinational
# The timer keeps the workload's activity off the outputs of a macro's rising_edge arcs, and so off
# every net behind the SRAMs and the partitions (22,081 pins of the top). The copies let it take it.
ACCOUNT_VIEWS = $(ACCOUNT)/views
ACCOUNT_MACRO_VIEWS = $(ACCOUNT_NLDM)/fakeregfile_128x64.lib $(ACCOUNT_NLDM)/fakeram7_64x256.lib \
  $(ACCOUNT_BUILD)/rlc_chan/abstract/rlc_chan_typical.lib

# Typical Liberty views of the cells in the three thresholds, and the macros' copies
account_libs = $(foreach vt,L R SL,$(ACCOUNT_NLDM)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ACCOUNT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz $(ACCOUNT_NLDM)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
  $(ACCOUNT_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib $(ACCOUNT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz) \
  $(ACCOUNT_VIEWS)/fakeregfile_128x64.lib $(ACCOUNT_VIEWS)/fakeram7_64x256.lib
account_rlc_chan_LIBS = $(account_libs)
account_rlc_top_LIBS = $(account_libs) $(ACCOUNT_VIEWS)/rlc_chan_typical.lib

# Layout views of each level
account_lefs = $(ACCOUNT_LEF)/asap7_tech_1x_201209.lef $(ACCOUNT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ACCOUNT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ACCOUNT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ACCOUNT_LEF)/fakeregfile_128x64.lef $(ACCOUNT_LEF)/fakeram7_64x256.lef
account_rlc_chan_LEFS = $(account_lefs)
account_rlc_top_LEFS = $(account_lefs) $(ACCOUNT_BUILD)/rlc_chan/abstract/rlc_chan.lef
account_rlc_chan_PARTITIONS =
account_rlc_top_PARTITIONS = u_chan0 u_chan1 u_chan2 u_chan3

# Inputs of one level: the routed layout, its synthesized netlist, and the sign-off's parasitics and activity
account_inputs = ACCOUNT_LEVEL=$(1) ACCOUNT_OUT=$(abspath $(ACCOUNT)/$(1)) \
  ACCOUNT_LEFS="$(abspath $(account_$(1)_LEFS))" ACCOUNT_DEF=$(abspath $(ACCOUNT_BUILD)/$(1)/final/$(1).def) \
  ACCOUNT_SYNTH=$(abspath $(ACCOUNT_BUILD)/$(1)/synth/$(1).v) ACCOUNT_UNITS=$(abspath flow/pictures/units.tcl) \
  ACCOUNT_LIBS="$(abspath $(account_$(1)_LIBS))" ACCOUNT_SPEF=$(abspath $(ACCOUNT_BUILD)/signoff/$(1)/parasitics/TT.spef) \
  ACCOUNT_SDC=$(abspath $($(1)_SDC)) ACCOUNT_ACTIVITY=$(abspath $(ACCOUNT_BUILD)/signoff/$(1)/activity/activity.tcl) \
  ACCOUNT_PARTITIONS="$(account_$(1)_PARTITIONS)"

.PHONY: account account-views account-rlc_chan account-rlc_top

# Copy the macros' views
account-views:
	@mkdir -p $(ACCOUNT_VIEWS)
	@for view in $(ACCOUNT_MACRO_VIEWS); do \
	  test -r $$view || { echo "account: missing input $$view"; exit 1; }; \
	  sed 's/timing_type : rising_edge;/timing_type : combinational;/' $$view > $(ACCOUNT_VIEWS)/$$(basename $$view); \
	done
	@echo "account: copied the macros' typical views into $(ACCOUNT_VIEWS)"

# Sort the cells of one level, then find their power
define account_level
account-$(1): account-views
	@mkdir -p $(ACCOUNT)/$(1)
	@echo "account: cells of $(1) from $(ACCOUNT_BUILD)"
	@env $$(call account_inputs,$(1)) openroad -no_splash -threads $(ACCOUNT_THREADS) -python -exit scripts/account_cells.py \
	  > $(ACCOUNT)/$(1)/cells.log 2>&1 || (tail -20 $(ACCOUNT)/$(1)/cells.log; exit 1)
	@grep "^account cells" $(ACCOUNT)/$(1)/cells.log
	@echo "account: power of $(1) from $(ACCOUNT_BUILD)"
	@env $$(call account_inputs,$(1)) openroad -no_init -no_splash -threads $(ACCOUNT_THREADS) -exit scripts/account_power.tcl \
	  > $(ACCOUNT)/$(1)/power.log 2>&1 || (tail -20 $(ACCOUNT)/$(1)/power.log; exit 1)
	@grep "^account power" $(ACCOUNT)/$(1)/power.log
endef

$(eval $(call account_level,rlc_chan))
$(eval $(call account_level,rlc_top))

# Write the tables of both levels
account: account-rlc_chan account-rlc_top
	@python3 scripts/account_report.py --build $(ACCOUNT_BUILD) --account $(ACCOUNT) --limits signoff \
	  --top-spef $(ACCOUNT_BUILD)/signoff/rlc_top/parasitics/TT.spef --output $(ACCOUNT)/account.rst
