# LAYOUT
# Floorplan, pins, power grid, scan swap, placement, clock tree, timing repair,
# routing and the final database. Each stage is run again when the content of
# one of its inputs changes, not its date: the .sum file beside a stage's
# database holds the sums of its inputs and is rewritten only when they differ.

LAYOUT_DIR      ?= build/layout/vfe
LAYOUT_THREADS  ?= 8
LAYOUT_NETLIST  ?= build/synth/vfe.v
LAYOUT_SDC      ?= constraints/vfe_func.sdc
SHIFT_SDC       ?= constraints/vfe_shift.sdc
LAYOUT_VIEWS    ?= build/views
OPENROAD_EXE    ?= openroad
PYTHON          ?= python3
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

# A speed grade's settings, in files by stage, come before flow/settings.tcl.
# A revision of a grade names its own folder ahead of the grade's.
LAYOUT_SETTINGS_DIR ?=
LAYOUT_ENV = NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) MACRO_VIEWS_DIR=$(LAYOUT_VIEWS) \
  RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
  $(if $(LAYOUT_SETTINGS_DIR),SETTINGS_DIR="$(LAYOUT_SETTINGS_DIR)") $(if $(LAYOUT_SPARES),TREE_INPUT=spares)
# A level with spare cells puts them in after placement, and its clock tree
# starts from that stage.
LAYOUT_SPARES ?=
TREE_INPUT = $(if $(LAYOUT_SPARES),spares,place)
# Every stage times the SRAMs through their views, so the views count as
# inputs of each.
LAYOUT_COMMON = flow/settings.tcl flow/setup.tcl flow/scan_func.sdc flow/sram_hold.sdc \
  $(LAYOUT_VIEWS)/fakeram_256x128.lib $(LAYOUT_VIEWS)/fakeram_256x64.lib \
  $(foreach folder,$(LAYOUT_SETTINGS_DIR),$(sort $(wildcard $(folder)/*.tcl)))
# A setting given to make or in the environment counts as an input too.
LAYOUT_SETTINGS = $(shell sed -n 's/^setting \([A-Z0-9_]*\) .*/\1/p' flow/settings.tcl)
LAYOUT_OVERRIDES = $(foreach name,$(LAYOUT_SETTINGS),$(if $(filter environment command%,$(origin $(name))),$(name)=$($(name))))
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# STAGES
# layout_stage NAME, script inputs, data inputs, environment, script if not NAME
define layout_stage
$(LAYOUT_DIR)/$(1).sum: $(LAYOUT_COMMON) $(2) $(3) layout-force
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out layout-force,$$^); echo '$$(LAYOUT_ENV) $$(strip $$(LAYOUT_OVERRIDES))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	@echo "layout: $(1)"
	@$$(LAYOUT_ENV) $(4) $$(OPENROAD_EXE) -exit -no_init flow/$(or $(5),$(1)).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }
endef

# A make for an ECO's layout folder gives LAYOUT_STAGES = no, so that its
# final database is taken as it is and never made by these stages.
ifneq ($(LAYOUT_STAGES),no)
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,pins,flow/pins.tcl,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(LAYOUT_DIR)/pins.odb))
$(eval $(call layout_stage,scan,flow/scan.tcl,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,place,flow/place.tcl flow/stitch.tcl flow/checks.tcl flow/report.tcl,$(LAYOUT_DIR)/scan.odb))
ifneq ($(LAYOUT_SPARES),)
$(eval $(call layout_stage,spares,flow/spares.tcl flow/checks.tcl flow/report.tcl,$(LAYOUT_DIR)/place.odb))
endif
$(eval $(call layout_stage,cts,flow/cts.tcl flow/restitch.tcl flow/checks.tcl flow/clock_report.tcl,$(LAYOUT_DIR)/$(TREE_INPUT).odb))
$(eval $(call layout_stage,timing,flow/timing.tcl flow/checks.tcl flow/report.tcl flow/clock_report.tcl,$(LAYOUT_DIR)/cts.odb))
$(eval $(call layout_stage,groute,flow/groute.tcl flow/report.tcl,$(LAYOUT_DIR)/timing.odb))
$(eval $(call layout_stage,shift,flow/shift.tcl flow/checks.tcl flow/report.tcl $(SHIFT_SDC),$(LAYOUT_DIR)/groute.odb))
$(eval $(call layout_stage,route,flow/route.tcl flow/report.tcl flow/clock_report.tcl,$(LAYOUT_DIR)/shift.odb))
# The ECO repairs what still misses on the extracted routes, a mode a pass.
$(eval $(call layout_stage,eco_func,flow/eco.tcl flow/checks.tcl flow/report.tcl $(ECO_REPAIR_HOOK),$(LAYOUT_DIR)/route.odb,ECO_MODE=func,eco))
$(eval $(call layout_stage,eco_shift,flow/eco.tcl flow/checks.tcl flow/report.tcl $(ECO_REPAIR_HOOK) $(SHIFT_SDC),$(LAYOUT_DIR)/eco_func.odb,ECO_MODE=shift,eco))
$(eval $(call layout_stage,final,flow/final.tcl flow/checks.tcl flow/report.tcl flow/clock_report.tcl,$(LAYOUT_DIR)/eco_shift.odb))
endif

# GDS
# The routed DEF is streamed with the platform's layer map, and the cells keep
# their own layout as instances. The SRAM macros have no layout in the kit,
# so their cells stay empty.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $(LAYOUT_DIR)/final.def $@.new --tech $(KLAYOUT_TECH) \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--cells $(gds)) \
	  --black-box fakeram_256x128 --black-box fakeram_256x64
	@mv $@.new $@

# PICTURE
PICTURE_EXE ?= openroad
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb scripts/layout_image.tcl
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init scripts/layout_image.tcl > $(LAYOUT_DIR)/final.png.log 2>&1

# The picture in the documents is taken from the last routed layout on request.
layout-picture: $(LAYOUT_DIR)/final.png
	cp $< doc/layout.png

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

# CHECKS AND PICTURE
$(LAYOUT_DIR)/place.check: $(LAYOUT_DIR)/place.odb scripts/check_floorplan.py scripts/layout_def.py
	$(LAYOUT_ENV) $(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/place.def --floorplan $(LAYOUT_DIR)/floorplan.def \
	  --chains $(LAYOUT_DIR)/scan_chains.place.tsv \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# SPARES
# Every spare is found present, unmoved and tied as inserted after each stage
# from the insertion on, and the last report gives share, mix and reach.
SPARE_CHECK_STAGES = spares cts timing groute shift route eco_func eco_shift final
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --record $(LAYOUT_DIR)/spares.tsv $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

$(LAYOUT_DIR)/%.spares: $(LAYOUT_DIR)/%.odb scripts/check_spares.py scripts/layout_def.py
	$(SPARE_CHECK) $(LAYOUT_DIR)/$*.def > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

$(LAYOUT_DIR)/spares.check: $(LAYOUT_DIR)/spares.odb scripts/check_floorplan.py scripts/layout_def.py
	$(LAYOUT_ENV) $(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/spares.def --floorplan $(LAYOUT_DIR)/floorplan.def \
	  --chains $(LAYOUT_DIR)/scan_chains.place.tsv --spares $(LAYOUT_DIR)/spares.tsv \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

place-spares: $(LAYOUT_DIR)/spares.check $(LAYOUT_DIR)/spares.spares $(LAYOUT_DIR)/spares.png
check-spares: $(foreach stage,$(SPARE_CHECK_STAGES),$(LAYOUT_DIR)/$(stage).spares)
	@cat $(LAYOUT_DIR)/final.spares

$(LAYOUT_DIR)/spares.png: $(LAYOUT_DIR)/spares.odb scripts/layout_picture.py scripts/layout_def.py
	$(PYTHON) scripts/layout_picture.py $(LAYOUT_DIR)/spares.def $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

# METAL-ONLY CHANGES
# An edit list is made on the final database of a level with spares, in a
# folder of its own, by spares and metal alone. The stage times the
# functional mode itself and scan shift in a second session, and fails on a
# miss.
METAL_EDITS ?=
METAL_DIR   ?= $(LAYOUT_DIR)/metal
METAL_ENV = $(filter-out RESULTS_DIR=%,$(LAYOUT_ENV)) RESULTS_DIR=$(METAL_DIR) METAL_START=$(LAYOUT_DIR)/final.odb \
  METAL_EDITS=$(METAL_EDITS) METAL_CHAINS=$(LAYOUT_DIR)/scan_chains.tsv SPARE_RECORD=$(LAYOUT_DIR)/spares.tsv
METAL_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(METAL_DIR) LAYOUT_STAGES=no

ifneq ($(METAL_DIR),$(LAYOUT_DIR))
$(METAL_DIR)/final.sum: $(METAL_EDITS) $(LAYOUT_DIR)/final.odb flow/metal_eco.tcl flow/metal_edits.tcl flow/metal_timing.tcl \
  $(LAYOUT_COMMON) layout-force
	@test -n "$(METAL_EDITS)" || { echo "metal: METAL_EDITS names no edit list"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out layout-force,$^); echo '$(METAL_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/final.odb: $(METAL_DIR)/final.sum
	@echo "metal: $(METAL_EDITS) on $(LAYOUT_DIR)/final.odb"
	@$(METAL_ENV) $(OPENROAD_EXE) -exit -no_init flow/metal_eco.tcl > $(METAL_DIR)/metal_eco.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/metal_eco.log; echo "metal: edit failed, see $(METAL_DIR)/metal_eco.log"; rm -f $@; exit 1; }
	@$(METAL_ENV) $(OPENROAD_EXE) -exit -no_init flow/metal_timing.tcl > $(METAL_DIR)/metal_timing.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/metal_timing.log; echo "metal: shift timing failed, see $(METAL_DIR)/metal_timing.log"; rm -f $@; exit 1; }
endif

metal-eco: $(METAL_DIR)/final.odb
	$(METAL_MAKE) gds
	$(SPARE_CHECK) $(METAL_DIR)/final.def --used $(METAL_DIR)/spares_used.txt > $(METAL_DIR)/final.spares \
	  || { cat $(METAL_DIR)/final.spares; exit 1; }
	@cat $(METAL_DIR)/final.spares
	@cat $(METAL_DIR)/reports/metal_edit.rpt | head -40

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb scripts/layout_picture.py scripts/layout_def.py
	$(PYTHON) scripts/layout_picture.py $(LAYOUT_DIR)/place.def $@ $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))

# SCAN SHIFT
# Every chain of the netlist is followed and shifted in the simulator.
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_MODELS   = $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --chains-record $(LAYOUT_DIR)/scan_chains.tsv \
	  --simulator $(SIMULATE_NETLIST) --cells $(PLATFORM_DIR)/verilog/stdcell \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) --work $(LAYOUT_DIR)/scan_check \
	  --clock core_clk --clock reg_clk --hold scan_en=1 --hold test_mode=1 $(if $(LAYOUT_SPARES),--spares)

$(LAYOUT_DIR)/place.v: $(LAYOUT_DIR)/place.odb

# CLOCK REPORT
# Insertion delay and skew at SS and FF, per SRAM shape at its capture point
# and for the flops, and the spread of the port registers.
CLOCK_STAGE ?= final
CLOCK_REPORT_ARGS = --latency fakeram_256x128=70 --latency fakeram_256x64=40 \
  --expect fakeram_256x128=4 --expect fakeram_256x64=10 --max-insertion 350 --max-skew 80 --port-spread 30

clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	$(PYTHON) scripts/clock_report.py $(LAYOUT_DIR)/reports/$(CLOCK_STAGE).clock.tsv \
	  --out $(LAYOUT_DIR)/reports/$(CLOCK_STAGE).clock.rpt $(CLOCK_REPORT_ARGS)

.PHONY: floorplan place cts route eco gds layout-picture clock-report scan-check layout-ci layout-test layout-clean layout-force \
  place-spares check-spares metal-eco
floorplan: $(LAYOUT_DIR)/scan.odb
place: $(LAYOUT_DIR)/place.check $(LAYOUT_DIR)/place.png
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco_shift.odb
gds: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.png

layout-test:
	$(PYTHON) -m pytest -q tests/floorplan tests/scan

layout-ci: place layout-test

layout-clean:
	rm -rf $(LAYOUT_DIR)

# The trial's edit list, chosen on the final layout's timing.
trial-edits:
	$(LAYOUT_ENV) SPARE_RECORD=$(LAYOUT_DIR)/spares.tsv TRIAL_EDITS=$(TRIAL_EDITS) TRIAL_UNITS="$(TRIAL_UNITS)" \
	  TRIAL_SETUP_SLACK=$(TRIAL_SETUP_SLACK) TRIAL_REACH=$(TRIAL_REACH) \
	  $(OPENROAD_EXE) -exit -no_init flow/spare_trial.tcl > $(LAYOUT_DIR)/trial_edits.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/trial_edits.log; exit 1; }
	@cat $(TRIAL_EDITS)
