# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTHESIZE   = gatesyn $(abspath $(SYNTH_SCRIPT))

# EQUIVALENCE
EQUIVALENCE  = tools/eqcheck.sh

# LAYOUT
# The layout scripts in flow/ keep to OpenROAD's commands; the router runs them.
OPENROAD_EXE = laypnr
# Options of the router's own for the ECO's repair.
ECO_REPAIR_HOOK = tools/eco_repair.tcl

# SIMULATION
# A netlist with the kit's cell models, for the scan shift check.
SIMULATE_NETLIST = tools/simulate_netlist.sh
# The RTL from X through its resets, for the four-state check.
SIMULATE_FOUR_STATE = tools/simulate_four_state.sh
# A netlist with the kit's cell models and the bench's plusargs, for the idle
# block's activity.
SIMULATE_IDLE = tools/simulate_idle.sh
