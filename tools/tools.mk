# Tools and their invocations

GATESYN := /usr/local/bin/gatesyn
LAYPNR := /usr/local/bin/laypnr
OPENROAD := /usr/local/bin/openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS := 4

# Synthesis of one level: top, output folder, sources, constraints, macros, black boxes
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)"
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(abspath $(2)) \
	  SYNTH_SOURCES="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) SYNTH_MACROS="$(5)" \
	  SYNTH_BLACKBOXES="$(6)" SYNTH_DONT_USE="$(BARRED_CELLS)" SYNTH_THREADS=$(THREADS) \
	  EDA_NO_STAMP=1 $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; exit 1)
	@cat $(2)/summary.txt
	@grep -E "^worst slack|FLOW-040" $(2)/synth.log
endef

# Stock flow on the router: configuration, work folder, constraints, targets
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) SDC_FILE=$(abspath $(3)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) $(4)

# Script of our own in the stock flow's environment: configuration, work folder, constraints, script, log name
flow_script = $(call flow,$(1),$(2),$(3),run RUN_SCRIPT=$(abspath $(4)) RUN_LOG_NAME_STEM=$(5))

# Text of the commands, for the records of the stages' inputs
synthesis_command = $(value synthesize) $(GATESYN)
flow_command = $(value flow) $(value flow_script) $(LAYPNR)

# Picture of a DEF: script, DEF, LEF files, picture
picture = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(2)) PICTURE_LEFS="$(3)" \
  PICTURE_FILE=$(abspath $(4)) $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS) $(1)

# Check that every tool of the flow is installed
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(OPENROAD) /usr/local/bin/eqcheck /usr/local/bin/poppy; do \
	  test -x $$tool || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "every tool is installed"

# Equivalence checks
include tools/eqcheck.mk
