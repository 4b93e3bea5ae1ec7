# Hand-off views of the block and their checks

HANDOFF = build/handoff
HANDOFF_WORK = build/ho
HANDOFF_SIGNOFF = build/signoff
# Name the commit, dirty only for a change beyond the figures that sign-off records
# make signoff rewrites runs/signoff.csv with --record, which leaves every source as committed.
HANDOFF_COMMIT ?= $(shell commit=$$(git rev-parse --short HEAD 2>/dev/null) && \
  { git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' && echo $$commit || echo $$commit-dirty; })
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Sign-off's names for the parasitics of each corner
# Sign-off has one extraction on this kit, so all three files are the same.
slow_EXTRACTION = SS
typical_EXTRACTION = TT
fast_EXTRACTION = FF

# Libraries of each corner
# The SRAMs have typical views only, which every corner takes. The top reads the partition
# through the partition's own hand-off views, and the flat block reads the SRAMs of both levels.
handoff_macro_libs = $(foreach macro,$($(1)_MACROS),$(NLDM)/$(macro).lib)
handoff_libs = HANDOFF_SLOW_LIBS="$(call kit_libs,SS) $(1)" HANDOFF_TYPICAL_LIBS="$(call kit_libs,TT) $(2)" \
  HANDOFF_FAST_LIBS="$(call kit_libs,FF) $(3)"
rlc_chan_HANDOFF_LIBS = $(call handoff_libs,$(call handoff_macro_libs,rlc_chan),\
  $(call handoff_macro_libs,rlc_chan),$(call handoff_macro_libs,rlc_chan))
rlc_top_HANDOFF_LIBS = $(call handoff_libs,\
  $(call handoff_macro_libs,rlc_top) $(abspath $(HANDOFF)/lib/rlc_chan_slow.lib),\
  $(call handoff_macro_libs,rlc_top) $(abspath $(HANDOFF)/lib/rlc_chan_typical.lib),\
  $(call handoff_macro_libs,rlc_top) $(abspath $(HANDOFF)/lib/rlc_chan_fast.lib))
HANDOFF_FLAT_LIBS = $(call handoff_libs,$(call handoff_macro_libs,rlc_chan),\
  $(call handoff_macro_libs,rlc_chan),$(call handoff_macro_libs,rlc_chan))

# Port groups of each level, each a name and comma-separated port patterns
rlc_chan_HANDOFF_GROUPS = rq:rq_* rs:rs0_*,rs1_* dfi:dfi_* scan:scan_in*,scan_out*
rlc_top_HANDOFF_GROUPS = req:req* res:res* dfi:dfi* scan:scan_in*,scan_out*

# Instances of the partition in the block
HANDOFF_CHAN_INSTANCES = u_chan0 u_chan1 u_chan2 u_chan3

# Files of each level
handoff_odb = $($(1)_RESULTS)/6_final.odb
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$($(2)_EXTRACTION).spef
handoff_sources = $(call handoff_odb,$(1)) build/$(1)/final/$(1).gds build/$(1)/final/$(1).v \
  $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v \
  $(HANDOFF_SIGNOFF)/$(1)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
handoff_sdcs = $(addprefix constraints/$(1)/,func.sdc shift.sdc common.sdc)
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib) $(HANDOFF)/lef/$(1).lef
handoff_copies = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(1)_$($(corner)_EXTRACTION).spef)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(1)/$(mode)_$(corner).sdc))
HANDOFF_FILES = $(foreach level,rlc_chan rlc_top,$(call handoff_views,$(level)) $(call handoff_copies,$(level)) \
  $(call handoff_constraints,$(level))) $(HANDOFF)/doc/offsets.rst $(HANDOFF)/doc/offsets.csv

# Timing tables of the views against the layouts
HANDOFF_TABLES = $(foreach level,rlc_chan rlc_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/check/$(level)_$(corner)_layout.tsv $(HANDOFF_WORK)/check/$(level)_$(corner)_view.tsv))
HANDOFF_TOLERANCE = 5

# Port tables of the plain constraints against the project's
HANDOFF_SDC_TABLES = $(foreach level,rlc_chan rlc_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach kind,project unshared plain,$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner)_$(kind).tsv))))
HANDOFF_SDC_TOLERANCE = 2

.PHONY: handoff handoff-commit handoff-check handoff-bad-cases

# Build every view, check them, then write the manifest
handoff: handoff-commit $(HANDOFF)/MANIFEST.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.csv) - 1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.csv"

# Stop before any session where the commit is unknown
handoff-commit:
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: git describe failed here, so give the commit as HANDOFF_COMMIT"; exit 1; }
	@echo "handoff: commit $(HANDOFF_COMMIT)"

handoff-check: $(HANDOFF_WORK)/gds_check.passed $(HANDOFF_WORK)/pin_check.passed $(HANDOFF_WORK)/view_check.passed \
  $(HANDOFF_WORK)/sdc_check.passed
	@echo "handoff-check: PASS"

# Write the manifest on every run, so that it names the commit of the checkout at hand
# The copies of the project's constraints that earlier hand-offs held go first, because they
# source sign-off's procedure.
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES) $(HANDOFF_WORK)/gds_check.passed $(HANDOFF_WORK)/pin_check.passed \
  $(HANDOFF_WORK)/view_check.passed $(HANDOFF_WORK)/sdc_check.passed scripts/handoff_manifest.py FORCE
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: git describe failed here, so give the commit as HANDOFF_COMMIT"; exit 1; }
	rm -f $(foreach level,rlc_chan rlc_top,$(addprefix $(HANDOFF)/sdc/$(level)/,func.sdc shift.sdc common.sdc))
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --work $(HANDOFF_WORK) --commit $(HANDOFF_COMMIT) \
	  --signoff $(HANDOFF_SIGNOFF) --output $@

# Note the inputs of each level
# A record changes only when a file's size or time does, and the views and copies follow it.
# A missing file stops the hand-off here, before any session starts.
$(HANDOFF_WORK)/%/inputs: FORCE
	@scripts/handoff_inputs.sh $@ $(call handoff_sources,$*)

# Note the commit, so that the plain constraints name the one they were taken at
$(HANDOFF_WORK)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(HANDOFF_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: commit of $@ changed"; fi

# Time one level's ports at one corner: level, kind, corner, top, netlists, parasitics,
# partition parasitics, partition instances, libraries, extra libraries
# The session writes only its log. The next line shows its progress and fails unless it passed.
define handoff_timing
echo "handoff: $(1) ports at $(3) on the $(2), log in $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).log"
HANDOFF_KIND=$(2) HANDOFF_CORNER=$(3) HANDOFF_TOP=$(4) HANDOFF_NETLISTS="$(abspath $(5))" \
  HANDOFF_SPEF="$(abspath $(6))" HANDOFF_PART_SPEF="$(abspath $(7))" HANDOFF_PART_INSTANCES="$(8)" $(9) \
  HANDOFF_EXTRA_LIBS="$(abspath $(10))" HANDOFF_GROUPS="$($(1)_HANDOFF_GROUPS)" \
  HANDOFF_TABLE=$(abspath $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).tsv) \
  $(call flow_script,flow/$(1)/config.mk,$(HANDOFF_WORK)/check/orfs_$(1),$($(1)_SDC),flow/handoff/timing.tcl,$(2)_$(3)) \
  > $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).log 2>&1 || true
grep '^handoff_timing:' $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).log; \
  grep -q '^handoff_timing: .*: PASS$$' $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).log && test -s $@ \
  || { echo "handoff: $(1) $(2) timing at $(3) failed"; tail -n 5 $(HANDOFF_WORK)/check/$(1)_$(3)_$(2).log; exit 1; }
endef

# Write the views of one level at one corner, and the LEF with the slow view: level, corner
define handoff_views_session
echo "handoff: $(1) views at $(2), log in $(HANDOFF_WORK)/$(1)/views_$(2).log"
HANDOFF_CORNER=$(2) HANDOFF_DB=$(abspath $(call handoff_odb,$(1))) \
  HANDOFF_SPEF=$(abspath $(call handoff_spef,$(1),$(2))) HANDOFF_LIB=$(abspath $(HANDOFF)/lib/$(1)_$(2).lib) \
  HANDOFF_LEF=$(if $(filter slow,$(2)),$(abspath $(HANDOFF)/lef/$(1).lef)) $($(1)_HANDOFF_LIBS) HANDOFF_EXTRA_LIBS= \
  $(call flow_script,flow/$(1)/config.mk,$(HANDOFF_WORK)/$(1)/orfs,$($(1)_SDC),flow/handoff/views.tcl,views_$(2)) \
  > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 || true
grep '^handoff_views:' $(HANDOFF_WORK)/$(1)/views_$(2).log; \
  grep -q '^handoff_views: .*: PASS$$' $(HANDOFF_WORK)/$(1)/views_$(2).log \
  || { echo "handoff: $(1) views at $(2) failed"; tail -n 5 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1; }
endef

# Time one level's ports in one mode at one corner, under the project's constraints or the plain
# ones: level, kind, mode, corner, netlists, parasitics, partition parasitics, partition instances,
# libraries, constraints
# The project's session also writes the plain constraints. The next line shows its progress and
# fails unless it passed.
define handoff_constraints_session
echo "handoff: $(1) ports in $(3) at $(4) under the $(2) constraints, log in $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log"
HANDOFF_KIND=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_TOP=$(1) HANDOFF_NETLISTS="$(abspath $(5))" \
  HANDOFF_SPEF="$(abspath $(6))" HANDOFF_PART_SPEF="$(abspath $(7))" HANDOFF_PART_INSTANCES="$(8)" $(9) \
  HANDOFF_EXTRA_LIBS= HANDOFF_GROUPS="$($(1)_HANDOFF_GROUPS)" \
  HANDOFF_TABLE=$(abspath $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).tsv) \
  HANDOFF_UNSHARED_TABLE=$(abspath $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_unshared.tsv) \
  HANDOFF_PLAIN_SDC=$(abspath $(HANDOFF)/sdc/$(1)/$(3)_$(4).sdc) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
  HANDOFF_EXTRACTION=$($(4)_EXTRACTION) \
  HANDOFF_RUN="$($(1)_HANDOFF_RUN)" HANDOFF_LOG=$(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log \
  $(call flow_script,flow/$(1)/config.mk,$(HANDOFF_WORK)/sdc/orfs_$(1),$(10),flow/handoff/constraints.tcl,$(3)_$(4)_$(2)) \
  > $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log 2>&1 || true
grep '^handoff_constraints:' $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log; \
  grep -q '^handoff_constraints: .*: PASS$$' $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log \
  && test -s $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).tsv \
  || { echo "handoff: $(1) $(3) $(4) under the $(2) constraints failed"; tail -n 5 $(HANDOFF_WORK)/sdc/$(1)_$(3)_$(4)_$(2).log; exit 1; }
endef

# Runs that the plain constraints name
rlc_chan_HANDOFF_RUN = sign-off's layout of rlc_chan in $(HANDOFF_SIGNOFF)/rlc_chan
rlc_top_HANDOFF_RUN = sign-off's layout of rlc_top in $(HANDOFF_SIGNOFF)/rlc_top, with the partition's timing views

# Inputs of the sessions of each level: level, corner
rlc_chan_HANDOFF_LAYOUT = $(HANDOFF_SIGNOFF)/rlc_chan/layout/final.v,$(call handoff_spef,rlc_chan,$(2)),,
rlc_top_HANDOFF_LAYOUT = $(HANDOFF_SIGNOFF)/rlc_top/layout/final.v,$(call handoff_spef,rlc_top,$(2)),,
rlc_chan_HANDOFF_COPIES = $(HANDOFF)/netlist/rlc_chan.v,$(HANDOFF)/spef/rlc_chan_$($(2)_EXTRACTION).spef,,
rlc_top_HANDOFF_COPIES = $(HANDOFF)/netlist/rlc_top.v,$(HANDOFF)/spef/rlc_top_$($(2)_EXTRACTION).spef,,
rlc_chan_HANDOFF_SESSION_LIBS = $(rlc_chan_HANDOFF_LIBS)
rlc_top_HANDOFF_SESSION_LIBS = $(rlc_top_HANDOFF_LIBS)

# Steps of one level in one mode at one corner: level, mode, corner
define handoff_constraints_level

# Write the plain constraints from the layout, and time its ports under the project's
$(HANDOFF)/sdc/$(1)/$(2)_$(3).sdc $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_project.tsv \
  $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_unshared.tsv &: $(HANDOFF_WORK)/rlc_chan/inputs $(HANDOFF_WORK)/$(1)/inputs \
  $(HANDOFF_WORK)/commit $(call handoff_sdcs,$(1)) flow/handoff/constraints.tcl flow/handoff/session.tcl \
  $(if $(filter rlc_top,$(1)),$(call handoff_views,rlc_chan))
	@mkdir -p $(HANDOFF)/sdc/$(1) $(HANDOFF_WORK)/sdc
	@$$(call handoff_constraints_session,$(1),project,$(2),$(3),$(call $(1)_HANDOFF_LAYOUT,$(1),$(3)),\
	  $$($(1)_HANDOFF_SESSION_LIBS),constraints/$(1)/$(2).sdc)

# Time the ports of the hand-off's netlist and parasitics under the plain constraints
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_plain.tsv: $(HANDOFF)/sdc/$(1)/$(2)_$(3).sdc $(call handoff_copies,rlc_chan) \
  $(call handoff_copies,$(1)) flow/handoff/constraints.tcl flow/handoff/session.tcl \
  $(if $(filter rlc_top,$(1)),$(call handoff_views,rlc_chan))
	@mkdir -p $(HANDOFF_WORK)/sdc
	@$$(call handoff_constraints_session,$(1),plain,$(2),$(3),$(call $(1)_HANDOFF_COPIES,$(1),$(3)),\
	  $$($(1)_HANDOFF_SESSION_LIBS),$(HANDOFF)/sdc/$(1)/$(2)_$(3).sdc)
endef

$(foreach level,rlc_chan rlc_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints_level,$(level),$(mode),$(corner))))))

# Steps of each level
define handoff_level

# Write the timing views, one corner a session
$(call handoff_views,$(1)) &: $(HANDOFF_WORK)/$(1)/inputs $(call handoff_sdcs,$(1)) flow/handoff/views.tcl \
  $(if $(filter rlc_top,$(1)),$(call handoff_views,rlc_chan))
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef $(HANDOFF_WORK)/$(1)
	@$$(call handoff_views_session,$(1),slow)
	@$$(call handoff_views_session,$(1),typical)
	@$$(call handoff_views_session,$(1),fast)

# Copy the layout, the netlists and sign-off's parasitics
$(call handoff_copies,$(1)) &: $(HANDOFF_WORK)/$(1)/inputs
	@scripts/handoff_copy.sh build/$(1)/final/$(1).gds $(HANDOFF)/gds/$(1).gds
	@scripts/handoff_copy.sh build/$(1)/final/$(1).v $(HANDOFF)/netlist/$(1).v
	@scripts/handoff_copy.sh $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v $(HANDOFF)/netlist/$(1).pg.v
	@scripts/handoff_copy.sh $(call handoff_spef,$(1),slow) $(HANDOFF)/spef/$(1)_$(slow_EXTRACTION).spef
	@scripts/handoff_copy.sh $(call handoff_spef,$(1),typical) $(HANDOFF)/spef/$(1)_$(typical_EXTRACTION).spef
	@scripts/handoff_copy.sh $(call handoff_spef,$(1),fast) $(HANDOFF)/spef/$(1)_$(fast_EXTRACTION).spef

# Wrap each timing view in a netlist of its own
$(HANDOFF_WORK)/check/$(1)_%_wrapper.v: $(HANDOFF)/lib/$(1)_%.lib scripts/handoff_wrapper.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_wrapper.py $$< $(1) $(1)_wrapper $$@

# Time the ports on each view
$(HANDOFF_WORK)/check/$(1)_%_view.tsv: $(HANDOFF_WORK)/check/$(1)_%_wrapper.v flow/handoff/timing.tcl \
  $(call handoff_sdcs,$(1))
	@$$(call handoff_timing,$(1),view,$$*,$(1)_wrapper,$$<,,,,$$($(1)_HANDOFF_LIBS),$(HANDOFF)/lib/$(1)_$$*.lib)
endef

$(eval $(call handoff_level,rlc_chan))
$(eval $(call handoff_level,rlc_top))

# Time the ports on each layout with sign-off's netlists and parasitics
# The block is timed flat, with the partition's parasitics read for each instance.
$(HANDOFF_WORK)/check/rlc_chan_%_layout.tsv: $(HANDOFF_WORK)/rlc_chan/inputs flow/handoff/timing.tcl \
  $(call handoff_sdcs,rlc_chan)
	@mkdir -p $(@D)
	@$(call handoff_timing,rlc_chan,layout,$*,rlc_chan,$(HANDOFF_SIGNOFF)/rlc_chan/layout/final.v,\
	  $(call handoff_spef,rlc_chan,$*),,,$(rlc_chan_HANDOFF_LIBS),)

$(HANDOFF_WORK)/check/rlc_top_%_layout.tsv: $(HANDOFF_WORK)/rlc_top/inputs $(HANDOFF_WORK)/rlc_chan/inputs \
  flow/handoff/timing.tcl $(call handoff_sdcs,rlc_top)
	@mkdir -p $(@D)
	@$(call handoff_timing,rlc_top,layout,$*,rlc_top,$(HANDOFF_SIGNOFF)/rlc_chan/layout/final.v \
	  $(HANDOFF_SIGNOFF)/rlc_top/layout/final.v,$(call handoff_spef,rlc_top,$*),$(call handoff_spef,rlc_chan,$*),\
	  $(HANDOFF_CHAN_INSTANCES),$(HANDOFF_FLAT_LIBS),)

# Write the offset table from this build's clock runs
# The page in doc/ names the runs that it was last written from, which may be another build's.
HANDOFF_CLOCK_RUNS = $(foreach level,rlc_chan rlc_top,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_RESULTS)/$(level)_$(corner)_func.txt))
$(HANDOFF)/doc/offsets.rst: $(CLOCK_OFFSETS) $(HANDOFF_CLOCK_RUNS) scripts/offset_table.py scripts/clock_results.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 scripts/offset_table.py --offsets $(CLOCK_OFFSETS) --chan $(CLOCK_RESULTS) --top $(CLOCK_RESULTS) \
	  --corners "$(CLOCK_CORNERS)" --core-limit $(CLOCK_CORE_LIMIT) --offset-limit $(CLOCK_OFFSET_LIMIT) \
	  --output $@ --out $(HANDOFF_WORK)/offset_table.txt

# Copy the offset list
$(HANDOFF)/doc/offsets.csv: $(CLOCK_OFFSETS)
	@mkdir -p $(@D)
	cp $< $@

# Check that the block's GDS holds the partition as its own GDS draws it
$(HANDOFF_WORK)/gds_check.passed: $(HANDOFF)/gds/rlc_top.gds $(HANDOFF)/gds/rlc_chan.gds scripts/handoff_gds.py
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --block $(HANDOFF)/gds/rlc_top.gds --partition $(HANDOFF)/gds/rlc_chan.gds \
	  --instances $(words $(HANDOFF_CHAN_INSTANCES)) --report $(HANDOFF)/gds_check.txt
	@touch $@

# Check the pins of each LEF against its GDS
$(HANDOFF_WORK)/pin_check.passed: $(HANDOFF)/lef/rlc_top.lef $(HANDOFF)/lef/rlc_chan.lef $(HANDOFF)/gds/rlc_top.gds \
  $(HANDOFF)/gds/rlc_chan.gds scripts/handoff_pins.py
	$(HANDOFF_PYTHON) scripts/handoff_pins.py --report $(HANDOFF)/pin_check.txt \
	  --lef $(HANDOFF)/lef/rlc_top.lef --gds $(HANDOFF)/gds/rlc_top.gds --top-layer M7 \
	  --lef $(HANDOFF)/lef/rlc_chan.lef --gds $(HANDOFF)/gds/rlc_chan.gds --top-layer M6
	@touch $@

# Compare each view's port slack with the layout's
$(HANDOFF_WORK)/view_check.passed: $(HANDOFF_TABLES) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py --tables $(HANDOFF_WORK)/check --views $(HANDOFF)/lib --levels "rlc_chan rlc_top" \
	  --corners "$(HANDOFF_CORNERS)" --tolerance $(HANDOFF_TOLERANCE) --report $(HANDOFF)/view_check.txt
	@touch $@

# Compare the port slack of the plain constraints with the project's
$(HANDOFF_WORK)/sdc_check.passed: $(HANDOFF_SDC_TABLES) scripts/handoff_sdc_check.py scripts/handoff_compare.py
	python3 scripts/handoff_sdc_check.py --tables $(HANDOFF_WORK)/sdc --levels "rlc_chan rlc_top" \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --tolerance $(HANDOFF_SDC_TOLERANCE) \
	  --report $(HANDOFF)/sdc_check.txt
	@touch $@

# Bad inputs, each of which a check must fail
# The cases read the hand-off of a run of make handoff, and write only under the work folder.
handoff-bad-cases:
	@HANDOFF_PYTHON=$(HANDOFF_PYTHON) tests/cases/handoff_cases.sh $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_SIGNOFF)

# Keep the wrappers for a look at a failed session
.SECONDARY: $(foreach level,rlc_chan rlc_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/check/$(level)_$(corner)_wrapper.v))
