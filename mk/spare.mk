# SPARE CELLS
# The low-power revision implemented again with islands of spare cells, as
# the base that later metal-only changes start from. Its netlist is the
# revision's synthesis, copied byte for byte: the spares exist in the layout
# alone. It keeps the outline, pins and pin order of the revision's final
# layout.

SPARE          = vfe_1ghz_spare
SPARE_DIR      = build/$(SPARE)
SPARE_SETTINGS = flow/$(SPARE) $(LP_SETTINGS)
SPARE_SYNTH    = $(SPARE_DIR)/synth/vfe.v
SPARE_LAYOUT   = $(SPARE_DIR)/layout
SPARE_SIGNOFF  = signoff/$(SPARE).toml
SPARE_TARGETS  = $(SPARE_DIR)/targets
SPARE_HANDOFF  = build/handoff-$(SPARE)
SPARE_KEPT_DEF = $(LP_LAYOUT)/final.def

.PHONY: spare-output-arcs spare-synth spare-place spare-layout spare-build spare-equivalence spare-gates-place spare-gates \
  spare-checks spare-paths spare-clock-report spare-handoff spare-signoff-run spare-scan spare-four-state \
  spare-targets spare-signoff spare-whole-power spare-power-report spare-metal spare-trial spare-trial-signoff \
  spare-trial-scan spare-trial-clock-report spare-flop-trial spare-flop-trial-signoff spare-flop-trial-scan \
  spare-flop-trial-clock-report spare-pictures

# NETLIST
spare-synth: $(SPARE_SYNTH)

$(SPARE_SYNTH): $(LP_SYNTH)
	@mkdir -p $(@D)
	cp $< $@
	@sha256sum $(LP_SYNTH) $@

# LAYOUT
SPARE_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARE_LAYOUT) LAYOUT_NETLIST=$(SPARE_SYNTH) \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SETTINGS_DIR="$(SPARE_SETTINGS)" LAYOUT_SPARES=yes

spare-place: spare-synth views
	$(SPARE_MAKE) place-spares

spare-layout: spare-synth views
	$(SPARE_MAKE) gds check-spares

spare-build: grade-source spare-synth spare-layout

spare-checks: spare-layout

# The netlist with its spares against the grade's RTL, with the hints of the
# revision's synthesis.
spare-equivalence: spare-place
	EQUIVALENCE_SOURCE=$(GRADE_SOURCE) EQUIVALENCE_STAGES=$(LP_DIR)/synth/hints \
	  $(EQUIVALENCE) $(SPARE_LAYOUT)/spares.v build/equivalence/$(SPARE)_spares

spare-gates-place: spare-place
	$(LP_GATE_CHECK) $(SPARE_LAYOUT)/spares.v --banks $(SPARE_LAYOUT)/reports/spares.banks.tsv

spare-gates: spare-layout
	$(LP_GATE_CHECK) $(SPARE_LAYOUT)/final.v --banks $(SPARE_LAYOUT)/reports/final.banks.tsv

spare-paths: spare-layout
	$(SPARE_MAKE) paths

spare-clock-report: spare-layout
	$(SPARE_MAKE) clock-report

spare-output-arcs: spare-layout
	$(SPARE_MAKE) output-arcs

spare-handoff: spare-layout
	$(SPARE_MAKE) handoff-views HANDOFF_DIR=$(SPARE_HANDOFF)

# SIGN-OFF
SPARE_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(SPARE_SIGNOFF) SIGNOFF_OUT=build/signoff/$(SPARE) TARGETS_DIR=$(SPARE_TARGETS) \
  DESIGN_FILE=$(GRADE_DESIGN) TARGETS_REPORTS=build/signoff/$(SPARE)/report.json TARGETS_KEPT=$(SPARE_KEPT_DEF) \
  TARGETS_KEPT_FLOORPLAN=build/layout/vfe/floorplan.def TARGETS_MEAN_ARRIVAL=$(GRADE_MEAN_ARRIVAL)

spare-signoff-run:
	$(SPARE_MAKE) signoff-run $(SPARE_SIGNOFF_VARIABLES)

spare-scan: spare-layout
	$(SPARE_MAKE) signoff-scan $(SPARE_SIGNOFF_VARIABLES)

spare-four-state: grade-source
	$(SPARE_MAKE) four-state $(SPARE_SIGNOFF_VARIABLES)

spare-targets: spare-layout
	$(SPARE_MAKE) targets $(SPARE_SIGNOFF_VARIABLES)

spare-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="spare-build spare-gates spare-signoff-run spare-scan \
	  spare-four-state spare-targets" TARGETS_DIR=$(SPARE_TARGETS)

# POWER
# The level over the whole workload run, by the grade's sign-off power and
# drop checks, and by class and unit beside the revision's, with the spares
# as a class of their own.
SPARE_WHOLE = build/signoff/$(SPARE)-whole
SPARE_POWER = $(SPARE_DIR)/power

spare-whole-power: spare-layout
	signoff run $(GRADE_SIGNOFF) --only power,ir -D build=$(SPARE_DIR) -j $(SIGNOFF_THREADS) --out $(SPARE_WHOLE) \
	  2>&1 | tee $(SPARE_WHOLE).log; tail -n 1 $(SPARE_WHOLE).log | grep -q '^SIGNOFF PARTIAL'

spare-power-report:
	@mkdir -p $(SPARE_POWER)
	$(LP_REPORT) --netlist $(SPARE_LAYOUT)/final.v --instances build/signoff/$(SPARE)/power/instances.tsv \
	  --title "Release 2.2, window" --out $(SPARE_POWER)/window_2.2.rst --tsv $(SPARE_POWER)/window_2.2.tsv
	$(LP_REPORT) --netlist $(SPARE_LAYOUT)/final.v --instances $(SPARE_WHOLE)/power/instances.tsv \
	  --title "Release 2.2, whole run" --out $(SPARE_POWER)/whole_2.2.rst --tsv $(SPARE_POWER)/whole_2.2.tsv

# METAL-ONLY CHANGES
# make spare-metal METAL_EDITS=FILE makes the edit list on the level's final
# database, in build/vfe_1ghz_spare/metal/NAME.
spare-metal: spare-layout
	$(SPARE_MAKE) metal-eco METAL_EDITS=$(abspath $(METAL_EDITS)) METAL_DIR=$(SPARE_DIR)/metal/$(basename $(notdir $(METAL_EDITS)))

# TRIAL
# Spares spliced into a register output of every unit without changing the
# function, and one spare flop on the tree and a chain. The edit list is
# chosen on the final layout's timing. The trial is not a release: its own
# sign-off configuration judges it, outside make signoff.
SPARE_TRIAL       = $(SPARE_DIR)/metal/trial
SPARE_TRIAL_EDITS = $(SPARE_DIR)/trial.edits
TRIAL_UNITS = u_dispatch_crossbar u_reference_scoreboard u_register_file u_ring_fetcher u_command_buffer u_record_parser \
  u_completion_arbiter u_session_scheduler u_slice_buffer u_descriptor_table u_register_port
TRIAL_SETUP_SLACK = 300
TRIAL_REACH       = 20

$(SPARE_TRIAL_EDITS): $(SPARE_LAYOUT)/final.odb flow/spare_trial.tcl
	$(SPARE_MAKE) trial-edits TRIAL_EDITS=$(abspath $@) TRIAL_UNITS="$(TRIAL_UNITS)" \
	  TRIAL_SETUP_SLACK=$(TRIAL_SETUP_SLACK) TRIAL_REACH=$(TRIAL_REACH)

spare-trial: spare-layout $(SPARE_TRIAL_EDITS)
	$(SPARE_MAKE) metal-eco METAL_EDITS=$(abspath $(SPARE_TRIAL_EDITS)) METAL_DIR=$(SPARE_TRIAL)

SPARE_TRIAL_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARE_TRIAL) LAYOUT_STAGES=no LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SPARES=yes
SPARE_TRIAL_VARIABLES = SIGNOFF_CONFIG=signoff/$(SPARE)_trial.toml SIGNOFF_OUT=build/signoff/$(SPARE)_trial \
  TARGETS_DIR=$(SPARE_DIR)/trial-targets

spare-trial-signoff:
	$(SPARE_TRIAL_MAKE) signoff-run $(SPARE_TRIAL_VARIABLES)

spare-trial-scan:
	$(SPARE_TRIAL_MAKE) signoff-scan $(SPARE_TRIAL_VARIABLES)

spare-trial-clock-report:
	$(SPARE_TRIAL_MAKE) clock-report

# WORKING-FLOP TRIAL
# A spare flop that takes its D from the register file's logic and whose QN
# a spare gate and a chain read, with the function unchanged. Its scratch
# level is judged outside make signoff. The trial starts from the level's
# final database as it stands: the netlist is not made again by its date,
# since the layout stages go by the sums of their inputs anyway.
SPARE_FLOP_TRIAL       = $(SPARE_DIR)/metal/flop_trial
SPARE_FLOP_TRIAL_EDITS = flow/$(SPARE)/flop_trial.edits

spare-flop-trial:
	$(SPARE_MAKE) -o $(SPARE_SYNTH) metal-eco METAL_EDITS=$(abspath $(SPARE_FLOP_TRIAL_EDITS)) METAL_DIR=$(SPARE_FLOP_TRIAL)

SPARE_FLOP_TRIAL_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARE_FLOP_TRIAL) LAYOUT_STAGES=no LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_SPARES=yes
SPARE_FLOP_TRIAL_VARIABLES = SIGNOFF_CONFIG=signoff/$(SPARE)_flop.toml SIGNOFF_OUT=build/signoff/$(SPARE)_flop \
  TARGETS_DIR=$(SPARE_DIR)/flop-trial-targets SIGNOFF_THREADS=8

spare-flop-trial-signoff:
	$(SPARE_FLOP_TRIAL_MAKE) signoff-run $(SPARE_FLOP_TRIAL_VARIABLES)

spare-flop-trial-scan:
	$(SPARE_FLOP_TRIAL_MAKE) signoff-scan $(SPARE_FLOP_TRIAL_VARIABLES)

spare-flop-trial-clock-report:
	$(SPARE_FLOP_TRIAL_MAKE) clock-report

# PICTURES
# The routed layout and the spare map of the level, copied into the
# documents on request.
spare-pictures: spare-layout
	$(SPARE_MAKE) layout-picture
	$(SPARE_MAKE) $(SPARE_LAYOUT)/spares.png
	cp $(SPARE_LAYOUT)/spares.png doc/spares.png
