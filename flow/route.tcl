set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design shift
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7 (set with the layers), so
# M8 and M9 carry power alone. An overflow stops the run.
file delete -force $reports/route.congestion.rpt
global_route -congestion_report_file $reports/route.congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route.drc.rpt -verbose 1

save_stage route
report_stage route global_routing
write_clock_arrivals $reports/route.clock.tsv
