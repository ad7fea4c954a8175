# RELEASE 2.2.1
# Release 2.2's layout with the control bit AXI_CONTROL.wait_records built
# from its spares by one edit list, in metal alone. Its sources and bench are
# the grade's with the change's patches applied after the fetch-stop ones, in
# a copy of their own, so the grade, the revision and release 2.2 rebuild
# from their own variables as before.

WAIT          = vfe_wait_records
WAIT_DIR      = build/$(WAIT)
WAIT_SOURCE   = $(WAIT_DIR)/source
WAIT_DESIGN   = $(WAIT_DIR)/design.json
WAIT_PATCHES  = $(GRADE_PATCHES) $(sort $(wildcard eco/wait_records/*.patch))
WAIT_SYNTH    = $(WAIT_DIR)/synth/vfe.v
WAIT_EDITS    = eco/wait_records/wait_records.edits
WAIT_LAYOUT   = $(WAIT_DIR)/layout
WAIT_SIGNOFF  = signoff/$(WAIT).toml
WAIT_TARGETS  = $(WAIT_DIR)/targets
WAIT_HANDOFF  = build/handoff-$(WAIT)

.PHONY: wait-source wait-synth wait-layout wait-build wait-function wait-gates wait-paths wait-clock-report \
  wait-handoff wait-masks wait-signoff-run wait-scan wait-four-state wait-targets wait-signoff

# SOURCES
wait-source: $(WAIT_DESIGN)

$(WAIT_DESIGN): $(RELEASED_FILES) $(WAIT_PATCHES) $(GRADE_SDC) scripts/eco_source.py mk/grade.mk mk/wait.mk
	$(PYTHON) scripts/eco_source.py --out $(WAIT_SOURCE) --design $@ $(foreach patch,$(WAIT_PATCHES),--patch $(patch)) \
	  --clock $(GRADE_CLOCK) --sdc $(GRADE_SDC)

# SYNTHESIS
# The changed sources with the revision's settings. This netlist is the
# reference of the equivalence check; the layout itself is release 2.2's
# changed by the edit list.
wait-synth: $(WAIT_SYNTH)

$(WAIT_SYNTH): SHELL = /bin/bash -o pipefail
$(WAIT_SYNTH): $(WAIT_DESIGN) $(SRAM_VIEWS) $(SYNTH_SCRIPT) $(LP_SYNTH_SDC) mk/lp.mk
	@mkdir -p $(@D)
	cd $(WAIT_SOURCE) && SYNTH_SDC=$(abspath $(LP_SYNTH_SDC)) SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" \
	  CLOCK_GATE_CELL=$(LP_CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(LP_CLOCK_GATE_MIN_BITS) \
	  CLOCK_GATE_MAX_BITS=$(LP_CLOCK_GATE_MAX_BITS) $(SYNTHESIZE) $(abspath $(@D)) $(SESSIONS) 2>&1 | tee $(abspath $(@D))/synth.log
	@! grep '$(notdir $(LP_SYNTH_SDC))' $(@D)/synth.log || { echo "synthesis did not read $(LP_SYNTH_SDC) whole"; rm -f $@; exit 1; }

# FUNCTION
# The changed sources' bench, coverage and mutants.
wait-function: wait-source
	signoff run $(WAIT_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/$(WAIT)-function

# LAYOUT
# The metal-only stage on release 2.2's final database with the change's
# edit list, and nothing else.
WAIT_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(WAIT_LAYOUT) LAYOUT_STAGES=no LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SPARES=yes

wait-layout: spare-layout
	$(SPARE_MAKE) metal-eco METAL_EDITS=$(abspath $(WAIT_EDITS)) METAL_DIR=$(WAIT_LAYOUT)

wait-build: wait-source wait-synth wait-layout

wait-gates: wait-layout
	$(LP_GATE_CHECK) $(WAIT_LAYOUT)/final.v --banks $(WAIT_LAYOUT)/reports/final.banks.tsv

wait-paths: wait-layout
	$(WAIT_MAKE) paths

wait-clock-report: wait-layout
	$(WAIT_MAKE) clock-report

wait-handoff: wait-layout
	$(WAIT_MAKE) handoff-views HANDOFF_DIR=$(WAIT_HANDOFF)

# MASKS
# The layers on which 2.2.1's GDS differs from 2.2's, which must be metal and
# via layers alone.
WAIT_LAYER_NAMES = $(PLATFORM_DIR)/KLayout/asap7.lyp

wait-masks: wait-layout
	@mkdir -p $(WAIT_TARGETS)
	set -o pipefail; $(PYTHON) scripts/gds_layers.py $(SPARE_LAYOUT)/final.gds $(WAIT_LAYOUT)/final.gds \
	  --layers $(WAIT_LAYER_NAMES) | tee $(WAIT_TARGETS)/masks.txt

# SIGN-OFF
# The layout's floorplan is release 2.2's, which is also the kept outline.
WAIT_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(WAIT_SIGNOFF) SIGNOFF_OUT=build/signoff/$(WAIT) TARGETS_DIR=$(WAIT_TARGETS) \
  DESIGN_FILE=$(WAIT_DESIGN) TARGETS_REPORTS=build/signoff/$(WAIT)/report.json TARGETS_KEPT=$(SPARE_LAYOUT)/final.def \
  TARGETS_FLOORPLAN=$(SPARE_LAYOUT)/floorplan.def TARGETS_KEPT_FLOORPLAN=$(SPARE_LAYOUT)/floorplan.def \
  TARGETS_MEAN_ARRIVAL=$(GRADE_MEAN_ARRIVAL)

wait-signoff-run:
	$(WAIT_MAKE) signoff-run $(WAIT_SIGNOFF_VARIABLES)

wait-scan: wait-layout
	$(WAIT_MAKE) signoff-scan $(WAIT_SIGNOFF_VARIABLES)

wait-four-state: wait-source
	$(WAIT_MAKE) four-state $(WAIT_SIGNOFF_VARIABLES)

wait-targets: wait-layout
	$(WAIT_MAKE) targets $(WAIT_SIGNOFF_VARIABLES)

wait-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="wait-build wait-gates wait-masks wait-signoff-run wait-scan \
	  wait-four-state wait-targets" TARGETS_DIR=$(WAIT_TARGETS)
