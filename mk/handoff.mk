# HAND-OFF
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS  = ss tt ff
HANDOFF_SCAN_SDC = flow/scan_func.sdc

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,vfe.gds vfe.lef $(foreach corner,$(HANDOFF_CORNERS),vfe_$(corner).lib) \
  vfe.v vfe.spef vfe_func.sdc vfe_shift.sdc vfe_north_pins.csv vfe_north_pattern.rpt vfe_clocks.rpt README.txt)

# The models are read back against flat timing at these ports, at SS.
HANDOFF_TIMED_PORTS = work_* cpl_* axi_*
HANDOFF_PORT_TIMING = $(HANDOFF_WORK)/vfe_ports_ss.tsv

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_VIEWS_DIR=$(LAYOUT_VIEWS) THREADS=$(HANDOFF_THREADS) \
  HANDOFF_DB=$(LAYOUT_DIR)/final.odb HANDOFF_SPEF=$(LAYOUT_DIR)/final.spef

# The views of the layout in LAYOUT_DIR. make handoff gives those of the
# current release (mk/repair.mk).
.PHONY: handoff-views
handoff-views: gds $(HANDOFF_VIEWS) $(HANDOFF_PORT_TIMING)
	@$(PYTHON) scripts/check_handoff.py --lef $(HANDOFF_DIR)/vfe.lef --def $(LAYOUT_DIR)/final.def \
	  --netlist $(HANDOFF_DIR)/vfe.v $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/vfe_$(corner).lib) \
	  --port-timing $(HANDOFF_PORT_TIMING) --timing-corner ss --constraints $(HANDOFF_DIR)/vfe_func.sdc \
	  --pins $(HANDOFF_DIR)/vfe_north_pins.csv $(foreach view,$(HANDOFF_VIEWS),--view $(view)) \
	  > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status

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
# One session a corner. The writer leaves out the adders' output-to-output
# arcs, which flat timing follows: scripts/model_arcs.py moves the arcs of
# each port that loses slack to them, by what flat timing measures with and
# without them, with ideal inputs and with the hand-off's input driver
# (flow/output_arcs.tcl). A model with no such port is the writer's, unchanged.
$(HANDOFF_WORK)/vfe_%.written.lib: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(HANDOFF_WORK)/vfe_func_model.sdc \
    $(HANDOFF_SCAN_SDC) $(SRAM_VIEWS) flow/handoff.tcl flow/settings.tcl
	$(HANDOFF_ENV) HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_FILE=$@ \
	  HANDOFF_SDC="$(HANDOFF_WORK)/vfe_func_model.sdc $(HANDOFF_SCAN_SDC)" \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_$*.log; exit 1; }

$(HANDOFF_WORK)/vfe_arcs_%_ideal.tsv: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(HANDOFF_WORK)/vfe_func_model.sdc \
    $(HANDOFF_SCAN_SDC) $(SRAM_VIEWS) flow/handoff.tcl flow/output_arcs.tcl flow/settings.tcl
	$(HANDOFF_ENV) HANDOFF_VIEW=arcs HANDOFF_CORNER=$* HANDOFF_FILE=$@ \
	  HANDOFF_SDC="$(HANDOFF_WORK)/vfe_func_model.sdc $(HANDOFF_SCAN_SDC)" \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_arcs_$*_ideal.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_arcs_$*_ideal.log; exit 1; }

$(HANDOFF_WORK)/vfe_arcs_%_driven.tsv: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(HANDOFF_DIR)/vfe_func.sdc \
    $(SRAM_VIEWS) flow/handoff.tcl flow/output_arcs.tcl flow/settings.tcl
	$(HANDOFF_ENV) HANDOFF_VIEW=arcs HANDOFF_CORNER=$* HANDOFF_FILE=$@ HANDOFF_SDC=$(HANDOFF_DIR)/vfe_func.sdc \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_arcs_$*_driven.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_arcs_$*_driven.log; exit 1; }

.PRECIOUS: $(HANDOFF_WORK)/vfe_%.written.lib $(HANDOFF_WORK)/vfe_arcs_%_ideal.tsv $(HANDOFF_WORK)/vfe_arcs_%_driven.tsv

$(HANDOFF_DIR)/vfe_%.lib: $(HANDOFF_WORK)/vfe_%.written.lib $(HANDOFF_WORK)/vfe_arcs_%_ideal.tsv \
    $(HANDOFF_WORK)/vfe_arcs_%_driven.tsv $(HANDOFF_WORK)/vfe_func_model.sdc scripts/model_arcs.py scripts/check_handoff.py
	$(PYTHON) scripts/model_arcs.py $< $(HANDOFF_WORK)/vfe_arcs_$*_ideal.tsv $(HANDOFF_WORK)/vfe_arcs_$*_driven.tsv \
	  --constraints $(HANDOFF_WORK)/vfe_func_model.sdc --out $@ > $(HANDOFF_WORK)/vfe_$*.arcs.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/vfe_$*.arcs.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/vfe_$*.arcs.log

# NORTH PIN LIST
# The full list and one link's pattern, which every link repeats.
$(HANDOFF_DIR)/vfe_north_pins.csv: $(LAYOUT_DIR)/final.def scripts/north_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/north_pins.py $< --out $@ --pattern $(HANDOFF_DIR)/vfe_north_pattern.rpt

$(HANDOFF_DIR)/vfe_north_pattern.rpt: $(HANDOFF_DIR)/vfe_north_pins.csv

# CLOCK REPORT
$(HANDOFF_DIR)/vfe_clocks.rpt: clock-report
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/reports/$(CLOCK_STAGE).clock.rpt $@

# PORT TIMING
# Flat timing of the routed block at the ports, with the functional
# constraints as handed off, the input driving cell included.
$(HANDOFF_PORT_TIMING): $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(HANDOFF_DIR)/vfe_func.sdc \
    $(SRAM_VIEWS) flow/handoff.tcl flow/port_timing.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_VIEW=ports HANDOFF_CORNER=ss HANDOFF_FILE=$@ HANDOFF_SDC=$(HANDOFF_DIR)/vfe_func.sdc \
	  HANDOFF_PORTS="$(HANDOFF_TIMED_PORTS)" \
	  $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(HANDOFF_WORK)/vfe_ports_ss.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vfe_ports_ss.log; exit 1; }

# NOTES
define HANDOFF_README
Hand-off views of vfe

These views are written from the final database of the routed block by
make handoff, which then reads them back against the layout. The result of
that check is in work/check.log.

The SRAM macros (four fakeram_256x128 and ten fakeram_256x64) are abstract.
The kit gives them no layout, so in vfe.gds their instances refer to empty
cells of the same names. The layout of the block is complete outside them.

The timing models vfe_ss.lib, vfe_tt.lib and vfe_ff.lib were written one
corner at a time from the functional constraints, less the input driving
cell. The SRAM macros inside are timed with typical-only views at every
corner, so the figures of paths through them are estimates, as the comment
of each library says.

The kit's full and half adders time their sum output also from their own
carry output. The model writer leaves those arcs out, so where a port's worst
path takes one, its arcs are moved by what flat timing loses to them, the
larger of the loss with ideal inputs and with the input driver of vfe_func.sdc.
The library comment says how many tables moved, and work/vfe_CORNER.arcs.log
which.

The clock-to-output arcs carry no on-chip variation derate, because the
chip's own cell delay derates apply to them as to any cell. The setup and
hold figures at the inputs already include the block's derates. The model's
clock starts at its pin, so it cannot take back the pessimism of the clock
paths that a port path and its budget share inside the block. At the
outputs it therefore reads worse than flat timing of the block by that
credit, which the check gives.
endef
export HANDOFF_README

$(HANDOFF_DIR)/README.txt: mk/handoff.mk
	@mkdir -p $(@D)
	echo "$$HANDOFF_README" > $@

# COMPARISON OF TWO HAND-OFFS
# make handoff-compare HANDOFF_A=DIR HANDOFF_B=DIR: every view of the list
# must be in both folders and equal byte for byte, except the GDS, which is
# compared record by record apart from the dates that its writer stamps on
# the library and on each structure. A missing view fails.
.PHONY: handoff-compare
handoff-compare:
	@test -n "$(HANDOFF_A)" && test -n "$(HANDOFF_B)" || { echo "set HANDOFF_A and HANDOFF_B"; exit 1; }
	@status=0; for view in $(notdir $(HANDOFF_VIEWS)); do \
	  a=$(HANDOFF_A)/$$view; b=$(HANDOFF_B)/$$view; \
	  if [ ! -f $$a ] || [ ! -f $$b ]; then echo "FAIL $$view: missing"; status=1; \
	  elif [ $$view = vfe.gds ]; then \
	    printf "%s: " $$view; $(PYTHON) scripts/compare_gds.py $$a $$b || status=1; \
	  elif cmp -s $$a $$b; then echo "PASS $$view: equal, $$(sha256sum < $$a | cut -c1-8)"; \
	  else echo "FAIL $$view: differs"; status=1; fi; \
	done; exit $$status

# COST OF THE OUTPUT-TO-OUTPUT ARCS
# make output-arcs (spare-output-arcs for release 2.2): what the kit's
# output-to-output arcs cost every end of the block in functional mode, at SS
# and at FF, in the layout's reports.
.PHONY: output-arcs
output-arcs: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(SRAM_VIEWS)
	@for corner in ss ff; do \
	  $(HANDOFF_ENV) HANDOFF_VIEW=arcs_ends HANDOFF_CORNER=$$corner HANDOFF_FILE=$(LAYOUT_DIR)/reports/output_arcs_$$corner.rpt \
	    HANDOFF_SDC="$(LAYOUT_SDC) $(HANDOFF_SCAN_SDC)" \
	    $(OPENROAD_EXE) -exit -no_init flow/handoff.tcl > $(LAYOUT_DIR)/reports/output_arcs_$$corner.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/reports/output_arcs_$$corner.log; exit 1; }; \
	  cat $(LAYOUT_DIR)/reports/output_arcs_$$corner.rpt; \
	done
