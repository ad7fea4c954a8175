set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
load_design timing
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7 (set with the layers), so
# M8 and M9 carry power alone. An overflow stops the run.
file delete -force $reports/groute.congestion.rpt
global_route -congestion_report_file $reports/groute.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_rules global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute.congestion.rpt

save_stage groute
report_stage groute global_routing
