SHELL = /bin/bash
.DEFAULT_GOAL = synth
.DELETE_ON_ERROR:

# KIT
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIBS     = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLOW_LIBS    = $(foreach flavour,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
                 $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                 $(foreach group,SIMPLE AO OA,$(KIT_LIBS)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz))

# CELLS
# The *xp* and *x1p* cells are barred as in the kit's own flow. Scan flops come in at layout
# and clock gates only where the RTL places them. DFFHQx4 has no scan twin, and latches and
# falling-edge flops are not used by the design.
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# SLVT is allowed only for the simple gates that late paths need most, which bounds its share
# of cells (at most 25%) from synthesis on.
SLVT_CELLS = INVx* BUFx* NAND2x* NOR2x* AND2x* OR2x* AOI21x* OAI21x* AO21x* OA21x* XOR2x* XNOR2x*

# SRAM VIEWS
# Synthesis and layout read the views with the kit's power tables, as the
# releases were built with them: the layout's timing-driven placement reads
# them too. The sign-off's views carry no power of their own, so that its
# estimate alone stands for each macro. Their timing is the same.
MACROS     = fakeram_256x128 fakeram_256x64
SRAM_VIEWS = $(foreach macro,$(MACROS),build/views/$(macro).lib)
SIGNOFF_VIEWS = $(foreach macro,$(MACROS),build/signoff-views/$(macro).lib)

# DESIGN
RTL       = $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f 2>/dev/null)
SESSIONS ?=
THREADS  ?= 4

export PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS SRAM_VIEWS DONT_USE SLVT_CELLS THREADS SESSIONS

include tools/tools.mk
# The layout's file comes first, since the ECO's and the grade's stage rules
# take its list of common inputs as they are read.
include mk/layout.mk $(filter-out mk/layout.mk,$(wildcard mk/*.mk))

# VIEWS
.PHONY: views test-views
views: $(SRAM_VIEWS) $(SIGNOFF_VIEWS)

build/views/%.lib: $(KIT_LIBS)/%.lib scripts/sram_views.py
	python3 scripts/sram_views.py --kit $(KIT_LIBS) --out build/views --keep-power $*

build/signoff-views/%.lib: $(KIT_LIBS)/%.lib scripts/sram_views.py
	python3 scripts/sram_views.py --kit $(KIT_LIBS) --out build/signoff-views $*

test-views:
	python3 -m pytest -q tests/views

# SYNTHESIS
.PHONY: synth
synth: build/synth/vfe.v

build/synth/vfe.v: rtl/files.f $(RTL) constraints/vfe_func.sdc $(SRAM_VIEWS) $(SYNTH_SCRIPT)
	$(SYNTHESIZE) build/synth $(SESSIONS)

# EQUIVALENCE
.PHONY: equivalence
NETLIST ?= build/synth/vfe.v
equivalence: $(NETLIST) $(SRAM_VIEWS)
	$(EQUIVALENCE) $(NETLIST) build/equivalence/$(basename $(notdir $(NETLIST)))
