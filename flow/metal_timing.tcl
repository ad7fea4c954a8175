set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# SHIFT MODE
# The metal-only stage times the functional mode itself. Scan shift is timed
# here on the same wires, in a session of its own.
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
set ::env(EXTRA_SDC_FILES) {}
load_design final
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_mode_constraints
report_stage final_shift extracted
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  error [format "in shift mode the change leaves setup at %.1f ps and hold at %.1f ps" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
