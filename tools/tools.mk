# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE   = gatesyn $(SYNTH_SCRIPT)

# EQUIVALENCE
EQUIVALENCE  = tools/eqcheck.sh

# LAYOUT
# The layout scripts in flow/ keep to OpenROAD's commands; the router runs them.
OPENROAD_EXE = laypnr
