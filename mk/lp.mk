# LOW-POWER REVISION
# The 1.0 GHz grade implemented again with clock gates inferred on the
# register banks that load on an enable. Its sources, bench and constraints
# are the grade's, so the grade's copy of the sources serves both. Its
# synthesis, settings and sign-off configuration are its own, and it keeps
# the outline, pins and pin order of the grade's final layout.

LP             = vfe_1ghz_lp
LP_DIR         = build/$(LP)
LP_SETTINGS    = flow/$(LP) $(GRADE_SETTINGS)
LP_SYNTH       = $(LP_DIR)/synth/vfe.v
LP_LAYOUT      = $(LP_DIR)/layout
LP_SIGNOFF     = signoff/$(LP).toml
LP_TARGETS     = $(LP_DIR)/targets
LP_HANDOFF     = build/handoff-$(LP)
LP_KEPT_DEF    = $(GRADE_LAYOUT)/final.def

# CLOCK GATES
# The cell of the RTL's own gates. A gate's clock pin loads the tree about as
# much as four flops, so a bank has five flops at least. Up to 32 share one
# gate, which the gate drives without a tree of its own.
LP_CLOCK_GATE_CELL     = ICGx1_ASAP7_75t_R
LP_CLOCK_GATE_MIN_BITS = 5
LP_CLOCK_GATE_MAX_BITS = 32

.PHONY: lp-synth lp-place lp-layout lp-build lp-equivalence lp-gates lp-gates-place lp-paths lp-clock-report \
  lp-handoff lp-signoff-run lp-scan lp-four-state lp-targets lp-signoff lp-baseline-power lp-whole-power \
  lp-power-report lp-idle-power

# SYNTHESIS
lp-synth: $(LP_SYNTH)

# Synthesis reads the grade's constraints, less the exception that would keep
# the banks cleared by the core reset ungated (the file says why).
LP_SYNTH_SDC = constraints/$(LP)_synth.sdc

$(LP_SYNTH): SHELL = /bin/bash -o pipefail
$(LP_SYNTH): $(GRADE_DESIGN) $(SRAM_VIEWS) $(SYNTH_SCRIPT) $(LP_SYNTH_SDC) mk/lp.mk
	@mkdir -p $(@D)
	cd $(GRADE_SOURCE) && SYNTH_SDC=$(abspath $(LP_SYNTH_SDC)) SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" \
	  CLOCK_GATE_CELL=$(LP_CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(LP_CLOCK_GATE_MIN_BITS) \
	  CLOCK_GATE_MAX_BITS=$(LP_CLOCK_GATE_MAX_BITS) $(SYNTHESIZE) $(abspath $(@D)) $(SESSIONS) 2>&1 | tee $(abspath $(@D))/synth.log
	@! grep '$(notdir $(LP_SYNTH_SDC))' $(@D)/synth.log || { echo "synthesis did not read $(LP_SYNTH_SDC) whole"; rm -f $@; exit 1; }

# LAYOUT
LP_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(LP_LAYOUT) LAYOUT_NETLIST=$(LP_SYNTH) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS_DIR="$(LP_SETTINGS)"

lp-place: lp-synth views
	$(LP_MAKE) place

lp-layout: lp-synth views
	$(LP_MAKE) gds

lp-build: grade-source lp-synth lp-layout

# The placed netlist against the grade's RTL, with the hints of the gated
# synthesis.
lp-equivalence: lp-place
	EQUIVALENCE_SOURCE=$(GRADE_SOURCE) EQUIVALENCE_STAGES=$(LP_DIR)/synth/hints \
	  $(EQUIVALENCE) $(LP_LAYOUT)/place.v build/equivalence/$(LP)_place

# Every gate's test enable on the scan_en tree, once the chains are stitched.
LP_GATE_CHECK = $(PYTHON) scripts/check_clock_gates.py --min-gates 60

lp-gates-place: lp-place
	$(LP_GATE_CHECK) $(LP_LAYOUT)/place.v --banks $(LP_LAYOUT)/reports/place.banks.tsv

lp-gates: lp-layout
	$(LP_GATE_CHECK) $(LP_LAYOUT)/final.v --banks $(LP_LAYOUT)/reports/final.banks.tsv

lp-paths: lp-layout
	$(LP_MAKE) paths

lp-clock-report: lp-layout
	$(LP_MAKE) clock-report

lp-handoff: lp-layout
	$(LP_MAKE) handoff-views HANDOFF_DIR=$(LP_HANDOFF)

# SIGN-OFF
LP_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(LP_SIGNOFF) SIGNOFF_OUT=build/signoff/$(LP) TARGETS_DIR=$(LP_TARGETS) \
  DESIGN_FILE=$(GRADE_DESIGN) TARGETS_REPORTS=build/signoff/$(LP)/report.json TARGETS_KEPT=$(LP_KEPT_DEF) \
  TARGETS_KEPT_FLOORPLAN=build/layout/vfe/floorplan.def TARGETS_MEAN_ARRIVAL=$(GRADE_MEAN_ARRIVAL)

lp-signoff-run:
	$(LP_MAKE) signoff-run $(LP_SIGNOFF_VARIABLES)

lp-scan: lp-layout
	$(LP_MAKE) signoff-scan $(LP_SIGNOFF_VARIABLES)

lp-four-state: grade-source
	$(LP_MAKE) four-state $(LP_SIGNOFF_VARIABLES)

lp-targets: lp-layout
	$(LP_MAKE) targets $(LP_SIGNOFF_VARIABLES)

lp-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="lp-build lp-gates lp-signoff-run lp-scan lp-four-state lp-targets" \
	  TARGETS_DIR=$(LP_TARGETS)

# POWER
# Release 2.0's layout over the revision's window of the workload run, and
# the revision's over the whole run, by the sign-off's power and drop checks.
LP_BASELINE = build/signoff/$(GRADE)-window
LP_WHOLE    = build/signoff/$(LP)-whole
LP_POWER    = $(LP_DIR)/power

lp-baseline-power: grade-layout
	signoff run $(LP_SIGNOFF) --only power,ir -D build=$(GRADE_DIR) -j $(SIGNOFF_THREADS) --out $(LP_BASELINE) \
	  2>&1 | tee $(LP_BASELINE).log; tail -n 1 $(LP_BASELINE).log | grep -q '^SIGNOFF PARTIAL'

lp-whole-power: lp-layout
	signoff run $(GRADE_SIGNOFF) --only power,ir -D build=$(LP_DIR) -j $(SIGNOFF_THREADS) --out $(LP_WHOLE) \
	  2>&1 | tee $(LP_WHOLE).log; tail -n 1 $(LP_WHOLE).log | grep -q '^SIGNOFF PARTIAL'

# Power by clocking class and unit, from each run's power of every instance.
# Release 2.0's flops that the revision gates are counted apart.
LP_REPORT = $(PYTHON) scripts/power_report.py --clock core_clk --clock reg_clk

lp-power-report:
	@mkdir -p $(LP_POWER)
	$(LP_REPORT) --netlist $(GRADE_LAYOUT)/final.v --instances $(LP_BASELINE)/power/instances.tsv \
	  --gated-in $(LP_LAYOUT)/final.v --title "Release 2.0, window" --out $(LP_POWER)/window_2.0.rst --tsv $(LP_POWER)/window_2.0.tsv
	$(LP_REPORT) --netlist $(LP_LAYOUT)/final.v --instances build/signoff/$(LP)/power/instances.tsv \
	  --title "Release 2.1, window" --out $(LP_POWER)/window_2.1.rst --tsv $(LP_POWER)/window_2.1.tsv
	$(LP_REPORT) --netlist $(GRADE_LAYOUT)/final.v --instances build/signoff/$(GRADE)/power/instances.tsv \
	  --gated-in $(LP_LAYOUT)/final.v --title "Release 2.0, whole run" --out $(LP_POWER)/whole_2.0.rst --tsv $(LP_POWER)/whole_2.0.tsv
	$(LP_REPORT) --netlist $(LP_LAYOUT)/final.v --instances $(LP_WHOLE)/power/instances.tsv \
	  --title "Release 2.1, whole run" --out $(LP_POWER)/whole_2.1.rst --tsv $(LP_POWER)/whole_2.1.tsv

# The idle block: both resets released, both clocks running, no session
# enabled and every port at rest, in a simulation of our own.
lp-idle-power: grade-layout lp-layout views
	SIMULATE_IDLE=$(abspath $(SIMULATE_IDLE)) bash scripts/idle_power.sh $(GRADE_LAYOUT) $(LP_POWER)/idle_2.0
	SIMULATE_IDLE=$(abspath $(SIMULATE_IDLE)) bash scripts/idle_power.sh $(LP_LAYOUT) $(LP_POWER)/idle_2.1
	$(LP_REPORT) --netlist $(GRADE_LAYOUT)/final.v --instances $(LP_POWER)/idle_2.0/reports/instances.tsv \
	  --gated-in $(LP_LAYOUT)/final.v --title "Release 2.0, idle" --out $(LP_POWER)/idle_2.0.rst --tsv $(LP_POWER)/idle_2.0.tsv
	$(LP_REPORT) --netlist $(LP_LAYOUT)/final.v --instances $(LP_POWER)/idle_2.1/reports/instances.tsv \
	  --title "Release 2.1, idle" --out $(LP_POWER)/idle_2.1.rst --tsv $(LP_POWER)/idle_2.1.tsv
