# SPEED GRADE
# The design of release 1.1 implemented again with core_clk at 1.0 GHz, for
# the same slot of the core row. Its sources are the released ones with the
# ECO's patches, in a copy of their own. Its constraints, settings and
# sign-off configuration are its own, and the flow's scripts are shared, so
# the builds of releases 1.0 and 1.1 stay as they are.

GRADE          = vfe_1ghz
GRADE_DIR      = build/$(GRADE)
GRADE_SOURCE   = $(GRADE_DIR)/source
GRADE_DESIGN   = $(GRADE_DIR)/design.json
GRADE_PATCHES  = $(ECO_PATCHES)
GRADE_SDC      = constraints/$(GRADE)_func.sdc
GRADE_SETTINGS = flow/$(GRADE)
GRADE_SYNTH    = $(GRADE_DIR)/synth/vfe.v
GRADE_LAYOUT   = $(GRADE_DIR)/layout
GRADE_SIGNOFF  = signoff/$(GRADE).toml
GRADE_TARGETS  = $(GRADE_DIR)/targets
GRADE_HANDOFF  = build/handoff-$(GRADE)
# The kept outline is that of release 1.1, and the mean arrival at SS stays
# within 15 ps of its 299.7 ps, in ps.
GRADE_KEPT_DEF = $(ECO_LAYOUT)/final.def
GRADE_MEAN_ARRIVAL = 285:315

# The bench's core_clk period slides against reg_clk's 5 ns. At exactly 1 ns
# every reg_clk edge would keep one phase to core_clk for a whole run. The
# bench's precision is 1 ps, so the half period must be whole picoseconds:
# 0.999 ns would run as 1.000 ns.
GRADE_CLOCK    = core_clk=0.998:1.0
GRADE_BENCH_PERIOD = $(firstword $(subst :, ,$(lastword $(subst =, ,$(GRADE_CLOCK)))))

.PHONY: grade-source grade-synth grade-place grade-layout grade-gds grade-build grade-equivalence grade-paths grade-clock-report \
  grade-handoff grade-signoff-run grade-scan grade-four-state grade-targets grade-reset-window grade-sweep grade-signoff

# SOURCES
grade-source: $(GRADE_DESIGN)

# This file gives the grade's bench period, so a change here makes the copy again.
$(GRADE_DESIGN): $(RELEASED_FILES) $(GRADE_PATCHES) $(GRADE_SDC) scripts/eco_source.py mk/grade.mk
	$(PYTHON) scripts/eco_source.py --out $(GRADE_SOURCE) --design $@ $(foreach patch,$(GRADE_PATCHES),--patch $(patch)) \
	  --clock $(GRADE_CLOCK) --sdc $(GRADE_SDC)

# SYNTHESIS
grade-synth: $(GRADE_SYNTH)

$(GRADE_SYNTH): $(GRADE_DESIGN) $(SRAM_VIEWS) $(SYNTH_SCRIPT)
	cd $(GRADE_SOURCE) && SYNTH_SDC=$(GRADE_SDC) SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" $(SYNTHESIZE) $(abspath $(@D)) $(SESSIONS)

# LAYOUT
# The layout's own stages and rules, in a second make for the grade's folder.
# A variable given on the command line reaches the makes below it too.
GRADE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_NETLIST=$(GRADE_SYNTH) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS_DIR=$(GRADE_SETTINGS)

grade-place: grade-synth views
	$(GRADE_MAKE) place

grade-layout: grade-synth views
	$(GRADE_MAKE) gds

grade-gds: grade-layout

grade-build: grade-source grade-synth grade-layout

# The placed netlist against the grade's RTL.
grade-equivalence: grade-place
	EQUIVALENCE_SOURCE=$(GRADE_SOURCE) EQUIVALENCE_STAGES=$(GRADE_DIR)/synth/stages \
	  $(EQUIVALENCE) $(GRADE_LAYOUT)/place.v build/equivalence/$(GRADE)_place

grade-paths: grade-layout
	$(GRADE_MAKE) paths

grade-clock-report: grade-layout
	$(GRADE_MAKE) clock-report

grade-handoff: grade-layout
	$(GRADE_MAKE) handoff-views HANDOFF_DIR=$(GRADE_HANDOFF)

# SIGN-OFF
GRADE_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(GRADE_SIGNOFF) SIGNOFF_OUT=build/signoff/$(GRADE) TARGETS_DIR=$(GRADE_TARGETS) \
  DESIGN_FILE=$(GRADE_DESIGN) TARGETS_REPORTS=build/signoff/$(GRADE)/report.json TARGETS_KEPT=$(GRADE_KEPT_DEF) \
  TARGETS_KEPT_FLOORPLAN=build/layout/vfe/floorplan.def TARGETS_MEAN_ARRIVAL=$(GRADE_MEAN_ARRIVAL)

grade-signoff-run:
	$(GRADE_MAKE) signoff-run $(GRADE_SIGNOFF_VARIABLES)

grade-scan: grade-layout
	$(GRADE_MAKE) signoff-scan $(GRADE_SIGNOFF_VARIABLES)

grade-four-state: grade-source
	$(GRADE_MAKE) four-state $(GRADE_SIGNOFF_VARIABLES)

grade-targets: grade-layout
	$(GRADE_MAKE) targets $(GRADE_SIGNOFF_VARIABLES)

grade-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="grade-build grade-signoff-run grade-scan grade-four-state grade-targets" \
	  TARGETS_DIR=$(GRADE_TARGETS)

# RESET WINDOW
# Which of the bench's in-transfer resets land while the core side's
# acknowledge is on its way through the reg-side synchronizer, at the grade's
# bench period. It fails when none does.
grade-reset-window: grade-source
	bash scripts/reset_window_probe.sh $(GRADE_SOURCE) $(GRADE_DIR)/reset_window $(GRADE_BENCH_PERIOD) \
	  > $(GRADE_DIR)/reset_window.log 2>&1; status=$$?; grep -v '^test=.* RESET ' $(GRADE_DIR)/reset_window.log; exit $$status

# SEED SWEEP
# The runs of the ECO's sweep at the grade's bench period.
GRADE_SWEEP_FIRST ?= 2
GRADE_SWEEP_LAST  ?= 11
GRADE_SWEEP_JOBS  ?= 8

grade-sweep: grade-source
	bash scripts/bench_sweep.sh -j $(GRADE_SWEEP_JOBS) $(GRADE_SOURCE) $(GRADE_DIR)/sweep \
	  $(GRADE_SWEEP_FIRST) $(GRADE_SWEEP_LAST) $(ECO_SWEEP_RUNS)
