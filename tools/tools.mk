# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE   = gatesyn $(SYNTH_SCRIPT)

# EQUIVALENCE
EQUIVALENCE  = tools/eqcheck.sh
