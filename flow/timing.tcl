# Port budgets follow the tree, so the constraints are read with it built.
set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design cts
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# REPAIR
# Both corners are timed at once: setup binds at SS and hold at FF.
repair_design_rules placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

save_stage timing
report_stage timing
write_clock_arrivals $reports/timing.clock.tsv
