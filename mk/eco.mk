# ECO
# A change after release is made on the released database. Its RTL and bench
# changes are patches in eco/NAME, applied to a copy of the released sources,
# and synthesis of that copy gives the netlist that the changed layout must
# equal. The released sources, flow and database stay as they are.

ECO            = fetch_stop
ECO_DIR        = build/eco/$(ECO)
ECO_SOURCE     = $(ECO_DIR)/source
ECO_DESIGN     = $(ECO_DIR)/design.json
ECO_PATCHES    = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SYNTH      = $(ECO_DIR)/synth/vfe.v
ECO_LAYOUT     = $(ECO_DIR)/layout
ECO_SIGNOFF    = signoff/vfe_$(ECO).toml
ECO_TARGETS    = $(ECO_DIR)/targets
ECO_START      = build/layout/vfe/final.odb
RELEASED_FILES = design.json rtl/files.f $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.v constraints/*.sdc)

.PHONY: eco-source eco-synth eco-layout eco-gds eco-build handoff-1.1 handoff-1.0 eco-paths eco-clock-report \
  eco-signoff eco-signoff-run eco-scan eco-four-state eco-targets eco-sweep

# SOURCES
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(RELEASED_FILES) $(ECO_PATCHES) scripts/eco_source.py
	$(PYTHON) scripts/eco_source.py --out $(ECO_SOURCE) --design $@ $(foreach patch,$(ECO_PATCHES),--patch $(patch))

# SYNTHESIS
# Synthesis reads its file list and constraints from the folder it runs in.
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN) $(SRAM_VIEWS) $(SYNTH_SCRIPT)
	cd $(ECO_SOURCE) && SRAM_VIEWS="$(abspath $(SRAM_VIEWS))" $(SYNTHESIZE) $(abspath $(@D)) $(SESSIONS)

# LAYOUT
# Each stage runs again when the content of one of its inputs changes, as in
# the layout of the release. The edit works on the released final database,
# and the flow's own ECO passes and final stage follow it.
ECO_LAYOUT_ENV = $(filter-out RESULTS_DIR=%,$(LAYOUT_ENV)) RESULTS_DIR=$(ECO_LAYOUT)

# eco_stage NAME, inputs, environment, script
define eco_stage
$(ECO_LAYOUT)/$(1).sum: $(LAYOUT_COMMON) $(2) layout-force
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out layout-force,$$^); echo '$$(ECO_LAYOUT_ENV) $$(strip $$(LAYOUT_OVERRIDES))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	@echo "eco layout: $(1)"
	@$$(ECO_LAYOUT_ENV) $(3) $$(OPENROAD_EXE) -exit -no_init $(4) > $(ECO_LAYOUT)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/$(1).log; echo "eco layout: $(1) failed, see $(ECO_LAYOUT)/$(1).log"; exit 1; }
endef

# A second make for the ECO's layout folder has none of the stages.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
$(eval $(call eco_stage,route,eco/$(ECO)/layout.tcl flow/checks.tcl flow/report.tcl $(ECO_START),ECO_START=$(ECO_START),eco/$(ECO)/layout.tcl))
$(eval $(call eco_stage,eco_func,flow/eco.tcl flow/checks.tcl flow/report.tcl $(ECO_REPAIR_HOOK) $(ECO_LAYOUT)/route.odb,ECO_MODE=func,flow/eco.tcl))
$(eval $(call eco_stage,eco_shift,flow/eco.tcl flow/checks.tcl flow/report.tcl $(ECO_REPAIR_HOOK) $(SHIFT_SDC) $(ECO_LAYOUT)/eco_func.odb,ECO_MODE=shift,flow/eco.tcl))
$(eval $(call eco_stage,final,flow/final.tcl flow/checks.tcl flow/report.tcl flow/clock_report.tcl $(ECO_LAYOUT)/eco_shift.odb,,flow/final.tcl))
endif

# The chains are those of the release, as the change adds no register.
$(ECO_LAYOUT)/scan_chains.tsv: build/layout/vfe/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# The GDS, picture, netlist and views are made by the layout's own rules in a
# second make, which takes the ECO's final database as made. A variable given
# on the command line reaches the makes below it too.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_STAGES=no

# Every cell, net and filler that differs from the released layout.
$(ECO_LAYOUT)/reports/eco_changes.rpt: $(ECO_LAYOUT)/final.odb build/layout/vfe/final.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py build/layout/vfe/final.def $(ECO_LAYOUT)/final.def > $@.new
	@mv $@.new $@
	@head -3 $@

eco-layout: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/scan_chains.tsv $(ECO_LAYOUT)/reports/eco_changes.rpt

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-build: eco-source eco-synth eco-gds

# Release 1.1 is the ECO's layout, so its hand-off views are made from it.
# Those of release 1.0 go to a folder of their own, and those of the 1.0 GHz
# grade, of its low-power revision, of the level with spares and of its
# change in metal alone to theirs (mk/grade.mk, mk/lp.mk, mk/spare.mk,
# mk/wait.mk). make handoff gives those of the current release (mk/repair.mk).
handoff-1.1: eco-gds
	$(ECO_MAKE) handoff-views HANDOFF_DIR=build/handoff-1.1

handoff-1.0: gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=build/handoff-1.0

eco-paths: eco-layout
	$(ECO_MAKE) paths

eco-clock-report: eco-layout
	$(ECO_MAKE) clock-report

# SIGN-OFF
# The same steps as the release's, on the ECO's configuration, layout and
# sources, with their own folder of results.
ECO_SIGNOFF_VARIABLES = SIGNOFF_CONFIG=$(ECO_SIGNOFF) SIGNOFF_OUT=build/signoff/vfe_$(ECO) TARGETS_DIR=$(ECO_TARGETS) \
  DESIGN_FILE=$(ECO_DESIGN) TARGETS_REPORTS=build/signoff/vfe_$(ECO)/report.json \
  TARGETS_FLOORPLAN=build/layout/vfe/floorplan.def

eco-signoff-run:
	$(ECO_MAKE) signoff-run $(ECO_SIGNOFF_VARIABLES)

eco-scan: eco-layout
	$(ECO_MAKE) signoff-scan $(ECO_SIGNOFF_VARIABLES)

eco-four-state: eco-source
	$(ECO_MAKE) four-state $(ECO_SIGNOFF_VARIABLES)

eco-targets: eco-layout
	$(ECO_MAKE) targets $(ECO_SIGNOFF_VARIABLES)

eco-signoff:
	$(MAKE) --no-print-directory signoff SIGNOFF_STEPS="eco-build eco-signoff-run eco-scan eco-four-state eco-targets" \
	  TARGETS_DIR=$(ECO_TARGETS)

# SEED SWEEP
# The runs that the change touches, over a range of seeds on the patched
# sources. CI runs the first ten seeds.
ECO_SWEEP_FIRST ?= 2
ECO_SWEEP_LAST  ?= 11
ECO_SWEEP_RUNS  ?= disable displace stream errors backpressure
ECO_SWEEP_JOBS  ?= 8

eco-sweep: eco-source
	bash scripts/bench_sweep.sh -j $(ECO_SWEEP_JOBS) $(ECO_SOURCE) $(ECO_DIR)/sweep \
	  $(ECO_SWEEP_FIRST) $(ECO_SWEEP_LAST) $(ECO_SWEEP_RUNS)
