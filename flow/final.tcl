set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design eco_shift
set_propagated_clock [all_clocks]
set reports $::env(RESULTS_DIR)/reports

# FILL
# Fillers hold metal only on the rails, so they go in after routing without
# touching a wire. The taps stay.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# FINAL DATABASE
# The database and the DEF are written before extraction, which would drop
# the router's patches from them.
save_stage final
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]] $::env(FILL_CELLS)] \
  $::env(RESULTS_DIR)/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_mode_constraints
report_stage final extracted
write_clock_arrivals $reports/final.clock.tsv
