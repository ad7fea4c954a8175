# HAND-OFF
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS  = ss tt ff
HANDOFF_SCAN_SDC = flow/scan_func.sdc

# This file is read before mk/layout.mk, and a rule takes its file names as it
# is read, so the layout's defaults are repeated here.
LAYOUT_DIR   ?= build/layout/vfe
LAYOUT_SDC   ?= constraints/vfe_func.sdc
SHIFT_SDC    ?= constraints/vfe_shift.sdc
LAYOUT_VIEWS ?= build/views

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vfe.gds vfe.lef $(foreach corner,$(HANDOFF_CORNERS),vfe_$(corner).lib) \
  vfe.v vfe.spef vfe_func.sdc vfe_shift.sdc vfe_north_pins.csv vfe_clocks.rpt)

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS_DIR=$(LAYOUT_VIEWS) THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DB=$(LAYOUT_DIR)/final.odb HANDOFF_SPEF=$(LAYOUT_DIR)/final.spef

.PHONY: handoff
handoff: gds $(HANDOFF_VIEWS)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.odb

# LAYOUT, NETLIST AND PARASITICS
$(HANDOFF_DIR)/vfe.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vfe.v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vfe.spef: $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# The functional mode also needs the constraints of the scan ports and the
# lockup latch, which the layout reads once the chains are stitched.
$(HANDOFF_DIR)/vfe_func.sdc: $(LAYOUT_SDC) $(HANDOFF_SCAN_SDC)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/vfe_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# The timing views are written without the input driving cell, which the
# model would otherwise add to every arc from a port. The chip counts its
# own drivers.
$(HANDOFF_WORK)/vfe_func_model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# ABSTRACT
$(HANDOFF_DIR)/vfe.lef: $(LAYOUT_DIR)/final.odb flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_VIEW=abstract HANDOFF_FILE=$@ \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_lef.log; exit 1; }

# TIMING MODELS
# One session a corner.
$(HANDOFF_DIR)/vfe_%.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(HANDOFF_WORK)/vfe_func_model.sdc \
    $(HANDOFF_SCAN_SDC) $(SRAM_VIEWS) flow/handoff.tcl flow/settings.tcl
	$(HANDOFF_ENV) HANDOFF_VIEW=$* HANDOFF_FILE=$@ \
	  HANDOFF_SDC="$(HANDOFF_WORK)/vfe_func_model.sdc $(HANDOFF_SCAN_SDC)" \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_$*.log; exit 1; }

# NORTH PIN LIST
$(HANDOFF_DIR)/vfe_north_pins.csv: $(LAYOUT_DIR)/final.def scripts/north_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/north_pins.py $< --out $@

# CLOCK REPORT
$(HANDOFF_DIR)/vfe_clocks.rpt: clock-report
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/reports/$(CLOCK_STAGE).clock.rpt $@
