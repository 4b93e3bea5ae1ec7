# Power grid of the top and its bump sources

IR_SOURCES = signoff/rlc_top.sources.toml
IR_SOURCES_DEF ?= build/rlc_top/floorplan/rlc_top.def
IR_FINAL_DEF ?= build/rlc_top/final/rlc_top.def
PDN_WORK = build/pdn

.PHONY: ir-sources ir-sources-check ir-sources-cases pdn-floorplan

# Write the bump sources from the straps of the floorplan
ir-sources:
	python3 scripts/ir_sources.py --def $(IR_SOURCES_DEF) --output $(IR_SOURCES)

# Hold the committed sources to the straps of the final layout
ir-sources-check:
	@mkdir -p $(PDN_WORK)
	python3 scripts/ir_sources.py --def $(IR_FINAL_DEF) --output $(PDN_WORK)/final.sources.toml
	@grep -v '^#' $(IR_SOURCES) > $(PDN_WORK)/committed.sources
	@grep -v '^#' $(PDN_WORK)/final.sources.toml > $(PDN_WORK)/final.sources
	@if cmp -s $(PDN_WORK)/committed.sources $(PDN_WORK)/final.sources; then \
	  echo "ir-sources-check: $(IR_SOURCES) matches the straps of $(IR_FINAL_DEF)"; \
	else \
	  echo "ir-sources-check: $(IR_SOURCES) differs from the straps of $(IR_FINAL_DEF); run make ir-sources"; \
	  exit 1; \
	fi

# Run the generator on good and bad layouts
ir-sources-cases:
	python3 tests/cases/ir_sources_cases.py

# Try the grid on a floorplan of the top in a work folder of its own
# The level folder is redirected too, so that no hook writes into the build of the real flow.
PDN_RESULTS = $(PDN_WORK)/orfs/results/asap7/rlc_top/base
pdn-floorplan:
	@echo "floorplan of rlc_top in $(PDN_WORK)"
	@mkdir -p $(PDN_RESULTS) $(PDN_WORK)/level/synth $(PDN_WORK)/floorplan
	cp build/rlc_top/synth/rlc_top.v $(PDN_WORK)/level/synth/rlc_top.v
	cp build/rlc_top/synth/rlc_top.v $(PDN_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(rlc_top_FLOW_SDC))" > $(PDN_RESULTS)/1_2_yosys.sdc
	LEVEL_DIR=$(abspath $(PDN_WORK)/level) \
	  $(call flow,flow/rlc_top/config.mk,$(PDN_WORK)/orfs,$(rlc_top_FLOW_SDC),do-1_synth do-floorplan)
	LEVEL_DIR=$(abspath $(PDN_WORK)/level) DEF_STAGE=2_floorplan DEF_FILE=$(abspath $(PDN_WORK)/floorplan/rlc_top.def) \
	  $(call flow_script,flow/rlc_top/config.mk,$(PDN_WORK)/orfs,$(rlc_top_FLOW_SDC),flow/write_def.tcl,2_def)
	python3 scripts/ir_sources.py --def $(PDN_WORK)/floorplan/rlc_top.def --output $(PDN_WORK)/floorplan/rlc_top.sources.toml
