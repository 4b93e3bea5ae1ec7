# Physical design of the lookup controller

include tools/tools.mk
include scripts/scan.mk
include scripts/power.mk
include scripts/flat.mk
include scripts/clock.mk
include scripts/checks.mk
include tools/fourstate.mk
include flow/common.mk
include model/murphi/model.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/account.mk

.DEFAULT_GOAL := final
.PHONY: synth floorplan place cts route final pictures
synth: synth-chan synth-top
floorplan: floorplan-chan floorplan-top
place: place-chan place-top
cts: cts-chan cts-top
route: route-chan route-top
final: final-chan final-top
pictures: build/rlc_chan/pictures/rlc_chan.png build/rlc_top/pictures/rlc_top.png

# Sources
COMMON_RTL = rtl/common/rlc_pkg.sv $(filter-out rtl/common/rlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
rlc_chan_RTL = $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv))
rlc_top_RTL = $(rlc_chan_RTL) $(sort $(wildcard rtl/top/*.sv))

# Levels
# Synthesis and the timing views take the functional constraints. The layout flow takes its own,
# which leave scan_en free so that hold repair covers the shift paths.
rlc_chan_SDC = constraints/rlc_chan/func.sdc
rlc_top_SDC = constraints/rlc_top/func.sdc
rlc_chan_FLOW_SDC = constraints/rlc_chan/flow.sdc
rlc_top_FLOW_SDC = constraints/rlc_top/flow.sdc
rlc_chan_MACROS = fakeregfile_128x64 fakeram7_64x256
rlc_top_MACROS = fakeregfile_128x64
rlc_top_BLACKBOXES = rlc_chan

# Clock gating in synthesis, for the partition alone
# At the top the tree builder balanced the gated branches apart from the root, and the lane port
# registers came up to 79 ps off the ports' mean clock arrival (limit 45 ps at SS), for about 4 mW
# of the top's 45.5 mW in cells.
rlc_chan_CLOCK_GATING = 1
rlc_top_CLOCK_GATING = 0
ABSTRACT = build/rlc_chan/abstract
rlc_top_GDS_INPUTS = build/rlc_chan/final/rlc_chan.gds
rlc_top_ABSTRACT = $(ABSTRACT)/rlc_chan.lef $(ABSTRACT)/rlc_chan_slow.lib $(ABSTRACT)/rlc_chan_typical.lib $(ABSTRACT)/rlc_chan_fast.lib

# Record the content of a stage's inputs and the text of its command
# The record changes only when they do, so make runs a stage again for a change of content alone.
define record
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

# Hooks of the later stages, which the earlier stages' records leave out
CTS_SCRIPTS = $(wildcard flow/*cts*.tcl flow/*/*cts*.tcl)
ROUTE_SCRIPTS = $(wildcard flow/*route*.tcl flow/*/*route*.tcl flow/*final*.tcl flow/*/*final*.tcl flow/*/abstract.tcl)

# Stages of one level
define level
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
$(1)_SDC_FILES = $$(sort $$($(1)_SDC) $$(wildcard $$(dir $$($(1)_SDC))*.sdc))
$(1)_FLOW_INPUTS = $$($(1)_SDC_FILES) $$(sort $$(filter-out %/abstract.tcl,$$(wildcard flow/$(1)/*)) flow/common.mk tools/pre_floorplan.tcl $$(filter-out flow/picture.tcl flow/report.tcl,$$(wildcard flow/*.tcl)))
$(1)_CTS_INPUTS = $$(filter-out $$(ROUTE_SCRIPTS),$$($(1)_FLOW_INPUTS))
$(1)_PLACE_INPUTS = $$(filter-out $$(CTS_SCRIPTS),$$($(1)_CTS_INPUTS))

.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) final-$(2)
synth-$(2): build/$(1)/synth/$(1).v
floorplan-$(2): build/$(1)/floorplan/$(1).def
place-$(2): build/$(1)/place/$(1).def build/$(1)/place/figures.txt
cts-$(2): build/$(1)/cts/figures.txt
route-$(2): build/$(1)/route/figures.txt
final-$(2): build/$(1)/final/$(1).def build/$(1)/final/figures.txt

build/$(1)/synth.inputs: FORCE
	$$(call record,$$($(1)_RTL) $$(filter-out %/flow.sdc,$$($(1)_SDC_FILES)) tools/synth.tcl,$$(synthesis_command) $$(BARRED_CELLS) gating $$($(1)_CLOCK_GATING))

build/$(1)/synth/$(1).v: export SYNTH_CLOCK_GATING = $$($(1)_CLOCK_GATING)
build/$(1)/synth/$(1).v: build/$(1)/synth.inputs
	$$(call synthesize,$(1),build/$(1)/synth,$$($(1)_RTL),$$($(1)_SDC),$$($(1)_MACROS),$$($(1)_BLACKBOXES))

build/$(1)/floorplan.inputs: build/$(1)/synth/$(1).v $$($(1)_ABSTRACT) FORCE
	$$(call record,build/$(1)/synth/$(1).v $$($(1)_ABSTRACT) $$($(1)_PLACE_INPUTS),$$(flow_command))

build/$(1)/floorplan/$(1).def: build/$(1)/floorplan.inputs
	@echo "floorplan of $(1)"
	@mkdir -p $$($(1)_RESULTS) $$(@D)
	cp build/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $$(abspath $$($(1)_FLOW_SDC))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-1_synth do-floorplan)
	DEF_STAGE=2_floorplan DEF_FILE=$$(abspath $$@) \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/write_def.tcl,2_def)

build/$(1)/place.inputs: build/$(1)/floorplan/$(1).def FORCE
	$$(call record,build/$(1)/floorplan/$(1).def $$($(1)_PLACE_INPUTS),$$(flow_command))

build/$(1)/place/$(1).def: build/$(1)/place.inputs
	@echo "placement of $(1)"
	@mkdir -p $$(@D)
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-place)
	DEF_STAGE=3_place DEF_FILE=$$(abspath $$@) \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/write_def.tcl,3_def)

build/$(1)/place/figures.txt: build/$(1)/place/$(1).def flow/report.tcl
	REPORT_DIR=$$(abspath $$(@D)) REPORT_STAGE=3_place REPORT_WIRES=placement \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/report.tcl,3_report)

build/$(1)/cts.inputs: build/$(1)/place/$(1).def FORCE
	$$(call record,build/$(1)/place/$(1).def $$($(1)_CTS_INPUTS) tools/hold_repair.tcl,$$(flow_command))

build/$(1)/cts/done: build/$(1)/cts.inputs
	@echo "clock tree of $(1)"
	@mkdir -p $$(@D)
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-cts)
	touch $$@

build/$(1)/cts/figures.txt: build/$(1)/cts/done flow/report.tcl
	REPORT_DIR=$$(abspath $$(@D)) REPORT_STAGE=4_cts REPORT_WIRES=placement \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/report.tcl,4_report)

build/$(1)/route.inputs: build/$(1)/cts/done FORCE
	$$(call record,build/$(1)/cts.inputs $$($(1)_FLOW_INPUTS) tools/route_repair.tcl tools/global_route_repair.tcl tools/extract.tcl tools/wiring.tcl,$$(flow_command))

build/$(1)/route/done: build/$(1)/route.inputs
	@echo "routing of $(1)"
	@mkdir -p $$(@D)
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-5_1_grt do-5_2_route)
	$$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),tools/route_repair.tcl,5_2_repair)
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $$@

build/$(1)/route/figures.txt: build/$(1)/route/done flow/report.tcl
	REPORT_DIR=$$(abspath $$(@D)) REPORT_STAGE=5_route REPORT_WIRES=extraction \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/report.tcl,5_report)

build/$(1)/final.inputs: build/$(1)/route/done $$($(1)_GDS_INPUTS) FORCE
	$$(call record,build/$(1)/route.inputs $$($(1)_GDS_INPUTS) $$($(1)_FLOW_INPUTS),$$(flow_command))

build/$(1)/final/$(1).def: build/$(1)/final.inputs
	@echo "fill, final report and GDS of $(1)"
	@mkdir -p $$(@D)
	$$(call flow,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),do-finish do-gds)
	cp $$($(1)_RESULTS)/6_final.gds build/$(1)/final/$(1).gds
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final/$(1).v
	cp $$($(1)_RESULTS)/6_final.def $$@

build/$(1)/final/figures.txt: build/$(1)/final/$(1).def flow/report.tcl
	REPORT_DIR=$$(abspath $$(@D)) REPORT_STAGE=6_final REPORT_WIRES=extraction \
	  $$(call flow_script,flow/$(1)/config.mk,build/$(1)/orfs,$$($(1)_FLOW_SDC),flow/report.tcl,6_report_own)

build/$(1)/pictures/$(1).png: build/$(1)/final/$(1).def flow/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_WIRES=1 $$(call picture,flow/picture.tcl,$$<,$$(abspath $$($(1)_LEFS)),$$@)
endef

$(eval $(call level,rlc_chan,chan))
$(eval $(call level,rlc_top,top))

# Abstract of the partition, one corner a session, without the ports' driving cells
# The views come from the routed partition. A trial of the top may take them from the placed
# one with ABSTRACT_STAGE=3_place, before the partition is routed.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_SOURCE_DEF = $(if $(filter 3_place,$(ABSTRACT_STAGE)),build/rlc_chan/place/rlc_chan.def,build/rlc_chan/final/rlc_chan.def)
$(ABSTRACT)/rlc_chan.lef $(ABSTRACT)/rlc_chan_slow.lib $(ABSTRACT)/rlc_chan_typical.lib $(ABSTRACT)/rlc_chan_fast.lib &: $(ABSTRACT_SOURCE_DEF) flow/rlc_chan/abstract.tcl
	@mkdir -p $(ABSTRACT)
	for corner in slow typical fast; do \
	  WRITING_VIEWS=1 VIEW_DIR=$(abspath $(ABSTRACT)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  $(call flow_script,flow/rlc_chan/config.mk,build/rlc_chan/orfs,$(rlc_chan_SDC),flow/rlc_chan/abstract.tcl,abstract_$$corner) \
	  CORNERS=$$corner || exit 1; \
	done

# Layout views for the pictures
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
rlc_chan_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeram7_64x256.lef
rlc_top_LEFS = $(rlc_chan_LEFS) $(ABSTRACT)/rlc_chan.lef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# Continuous integration: the flow at full size as far as it goes, then the checks
.PHONY: ci ci-flow
ci-flow: final pictures
ci:
	scripts/ci.sh

# Sign-off: both levels from their layouts, then the project's own checks
# Every step runs, and the target fails if any of them failed. The two runs go one after the
# other at twelve jobs, since the partition's run alone takes up to 38 GB at that count, and each
# writes its figures to runs/signoff.csv.
SIGNOFF_STEPS = "signoff run signoff/rlc_chan.toml -j 12 --record" "signoff run signoff/rlc_top.toml -j 12 --record" \
  "$(MAKE) checks" "$(MAKE) clock-checks" "$(MAKE) flat-timing" "$(MAKE) scan-sim" \
  "$(MAKE) eqcheck" "$(MAKE) fourstate" "$(MAKE) ir-sources-check"
.PHONY: signoff
signoff: final pictures
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $$step || { failed=$$((failed + 1)); echo "=== FAIL: $$step"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0
