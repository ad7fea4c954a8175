set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design shift
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# GLOBAL AND DETAILED ROUTE
# The cells stand as the repairs left them, and only the wires are made.
file delete -force $reports/route.congestion.rpt
global_route -congestion_report_file $reports/route.congestion.rpt
detailed_route -output_drc $reports/route.drc.rpt -verbose 1

save_stage route
report_stage route global_routing
write_clock_arrivals $reports/route.clock.tsv
