# RELEASE 2.3
# Release 2.2.1's sources with the repair of the session stop, the record
# fetch tags, the give-way after a drop, the register crossing across a core
# reset and the reporting of error responses, laid out again with the flow
# and settings of release 2.2 (spare islands included) in the same slot.
# Its sources are the grade's with the wait_records patches and then the
# repair's, in a copy of their own.

REPAIR          = vfe_repair
REPAIR_DIR      = build/$(REPAIR)
REPAIR_SOURCE   = $(REPAIR_DIR)/source
REPAIR_DESIGN   = $(REPAIR_DIR)/design.json
REPAIR_PATCHES  = $(WAIT_PATCHES) $(sort $(wildcard eco/repair/*.patch))
REPAIR_SETTINGS = $(SPARE_SETTINGS)
REPAIR_SYNTH    = $(REPAIR_DIR)/synth/vfe.v
REPAIR_LAYOUT   = $(REPAIR_DIR)/layout
REPAIR_SIGNOFF  = signoff/$(REPAIR).toml
REPAIR_TARGETS  = $(REPAIR_DIR)/targets
REPAIR_HANDOFF  = build/handoff-$(REPAIR)

.PHONY: repair-source repair-synth repair-place repair-layout repair-build repair-function repair-equivalence \
  repair-gates-place repair-gates repair-paths repair-clock-report repair-handoff handoff repair-signoff-run repair-scan \
  repair-four-state repair-targets repair-signoff repair-pictures

# SOURCES
repair-source: $(REPAIR_DESIGN)

$(REPAIR_DESIGN): $(RELEASED_FILES) $(REPAIR_PATCHES) $(GRADE_SDC) scripts/eco_source.py mk/grade.mk mk/repair.mk
	$(PYTHON) scripts/eco_source.py --out $(REPAIR_SOURCE) --design $@ $(foreach patch,$(REPAIR_PATCHES),--patch $(patch)) \
	  --clock $(GRADE_CLOCK) --sdc $(GRADE_SDC)

# SYNTHESIS
# The revision's settings: clock gates inferred on the register banks.
repair-synth: $(REPAIR_SYNTH)

$(REPAIR_SYNTH): SHELL = /bin/bash -o pipefail
$(REPAIR_SYNTH): $(REPAIR_DESIGN) $(SRAM_VIEWS) $(SYNTH_SCRIPT) $(LP_SYNTH_SDC) mk/lp.mk
	@mkdir -p $(@D)
	cd $(REPAIR_SOURCE) && SYNTH_SDC=$(abspath $(LP_SYNTH_SDC)) SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" \
	  CLOCK_GATE_CELL=$(LP_CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(LP_CLOCK_GATE_MIN_BITS) \
	  CLOCK_GATE_MAX_BITS=$(LP_CLOCK_GATE_MAX_BITS) $(SYNTHESIZE) $(abspath $(@D)) $(SESSIONS) 2>&1 | tee $(abspath $(@D))/synth.log
	@! grep '$(notdir $(LP_SYNTH_SDC))' $(@D)/synth.log || { echo "synthesis did not read $(LP_SYNTH_SDC) whole"; rm -f $@; exit 1; }

# FUNCTION
repair-function: repair-source
	signoff run $(REPAIR_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out build/signoff/$(REPAIR)-function

# LAYOUT
# Release 2.2's flow and settings, with the spare islands.
REPAIR_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(REPAIR_LAYOUT) LAYOUT_NETLIST=$(REPAIR_SYNTH) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS_DIR="$(REPAIR_SETTINGS)" LAYOUT_SPARES=yes

repair-place: repair-synth views
	$(REPAIR_MAKE) place-spares

repair-layout: repair-synth views
	$(REPAIR_MAKE) gds check-spares

repair-build: repair-source repair-synth repair-layout

# The placed netlist with its spares against the changed RTL, with the hints
# of its own synthesis.
repair-equivalence: repair-place
	EQUIVALENCE_SOURCE=$(REPAIR_SOURCE) EQUIVALENCE_STAGES=$(REPAIR_DIR)/synth/hints \
	  $(EQUIVALENCE) $(REPAIR_LAYOUT)/spares.v build/equivalence/$(REPAIR)_spares

repair-gates-place: repair-place
	$(LP_GATE_CHECK) $(REPAIR_LAYOUT)/spares.v --banks $(REPAIR_LAYOUT)/reports/spares.banks.tsv

repair-gates: repair-layout
	$(LP_GATE_CHECK) $(REPAIR_LAYOUT)/final.v --banks $(REPAIR_LAYOUT)/reports/final.banks.tsv

repair-paths: repair-layout
	$(REPAIR_MAKE) paths

repair-clock-report: repair-layout
	$(REPAIR_MAKE) clock-report

repair-handoff: repair-layout
	$(REPAIR_MAKE) handoff-views HANDOFF_DIR=$(REPAIR_HANDOFF)

# The hand-off of the current release.
handoff: repair-handoff

# SIGN-OFF
# The kept outline, pins and pin order are release 2.2's, which 2.2.1 keeps.
REPAIR_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(REPAIR_SIGNOFF) SIGNOFF_OUT=build/signoff/$(REPAIR) TARGETS_DIR=$(REPAIR_TARGETS) \
  DESIGN_FILE=$(REPAIR_DESIGN) TARGETS_REPORTS=build/signoff/$(REPAIR)/report.json TARGETS_KEPT=$(SPARE_LAYOUT)/final.def \
  TARGETS_KEPT_FLOORPLAN=$(SPARE_LAYOUT)/floorplan.def TARGETS_MEAN_ARRIVAL=$(GRADE_MEAN_ARRIVAL)

repair-signoff-run: spare-layout
	$(REPAIR_MAKE) signoff-run $(REPAIR_SIGNOFF_VARIABLES)

repair-scan: repair-layout
	$(REPAIR_MAKE) signoff-scan $(REPAIR_SIGNOFF_VARIABLES)

repair-four-state: repair-source
	$(REPAIR_MAKE) four-state $(REPAIR_SIGNOFF_VARIABLES)

repair-targets: repair-layout spare-layout
	$(REPAIR_MAKE) targets $(REPAIR_SIGNOFF_VARIABLES)

repair-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="repair-build repair-gates repair-signoff-run repair-scan \
	  repair-four-state repair-targets" TARGETS_DIR=$(REPAIR_TARGETS)

# PICTURES
repair-pictures: repair-layout
	$(REPAIR_MAKE) layout-picture
	$(REPAIR_MAKE) $(REPAIR_LAYOUT)/spares.png
	cp $(REPAIR_LAYOUT)/spares.png doc/spares.png
