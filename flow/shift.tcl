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
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# SCAN INPUTS
# The wire from a scan input's port buffer to the head of its chain is far
# longer in the estimate than once routed, while the port's budget counts
# from the mean clock arrival. Each head gets delay buffers until it keeps
# SCAN_IN_HOLD_MARGIN at both corners.
proc scan_in_hold_slack {port} {
  set worst 1e9
  foreach corner $::corners {
    with_output_to_variable text {report_checks -path_delay min -from [get_ports $port] -scene $corner -format end}
    foreach line [split $text \n] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

foreach port [get_ports $::env(SCAN_IN_PORT)*] {
  set name [get_full_name $port]
  set head [lindex [split [lindex [split [string map {\\ {}} $name] \[] 1] \]] 0]
  set padded 0
  while {[scan_in_hold_slack $name] < $::env(SCAN_IN_HOLD_MARGIN) && $padded < 4} {
    set net [get_nets -of_objects $port]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffer [lindex [get_cells -of_objects $loads] 0]
    set next [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    # The hold repair above may have put its own buffers between the port
    # and the port's buffer, which is kept as it is. The delay goes after
    # the port's buffer.
    for {set step 0} {$step < 8 && ![[$block findInst [get_full_name $buffer]] isDoNotTouch]} {incr step} {
      set buffer [lindex [get_cells -of_objects [get_pins -of_objects $next -filter "direction == input"]] 0]
      set next [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    set heads [get_pins -of_objects $next -filter "direction == input"]
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -load_pins $heads \
      -buffer_name scan_in_delay_${head}_$padded -net_name scan_in_delay_${head}_$padded
    estimate_parasitics -placement
    incr padded
  }
  puts [format "  %-12s hold slack %.1f ps after %d delay buffers" $name [scan_in_hold_slack $name] $padded]
}

detailed_placement
check_placement -verbose

# The cells of this mode's repair and the scan input delays are listed, so
# that the report on hold cells can tell them from the functional ones.
file mkdir $::env(RESULTS_DIR)/reports
set list [open $::env(RESULTS_DIR)/reports/shift.hold_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list

save_stage shift
report_stage shift
