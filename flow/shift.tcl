set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]

# The shift mode's constraints stand in for the functional ones here alone.
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
set ::env(EXTRA_SDC_FILES) {}
load_design groute
set_propagated_clock [all_clocks]

# HOLD IN SHIFT MODE
# The register port's tree is shorter than core_clk's, so paths from
# reg_clk to core_clk need hold cells once both clocks come from one edge.
# The scan inputs are checked in this mode alone. Nothing is repaired after
# this stage, so the functional repair cannot undo it.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

save_stage shift
report_stage shift
