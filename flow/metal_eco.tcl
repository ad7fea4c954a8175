set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

file copy -force $::env(METAL_START) $::env(RESULTS_DIR)/start.odb
load_design start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set log [open $reports/metal_edit.rpt w]
puts $log "Metal-only change [file tail $::env(METAL_EDITS)] on $::env(METAL_START)"

proc cells_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

set cells_before [cells_state]
global_route -start_incremental
source [file join [file dirname [info script]] metal_edits.tcl]

# ROUTING
# No cell is added, removed, moved or resized, and the fillers stay. The
# wires of every net whose pins changed are taken off and laid again.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_edit.congestion.rpt
detailed_route -output_drc $reports/metal_edit.drc.rpt -verbose 1

set cells_after [cells_state]
if {$cells_after ne $cells_before} {
  set changed 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      puts "Cell changed: $name $state"
      incr changed
    }
  }
  error "the change touched [expr {max($changed, 1)}] cells, and a metal-only change may touch none"
}
puts $log "[llength $used] spares used, [llength $added_nets] nets added, [llength $rerouted] nets routed again, 0 cells changed"
foreach name [lsort $rerouted] {
  puts $log "  routed   $name"
}
close $log

# FINAL DATABASE
check_placement -verbose
save_stage final
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]] $::env(FILL_CELLS)] \
  $::env(RESULTS_DIR)/final.v

# EXTRACTION AND TIMING
# A miss that the change causes stops the stage: it is mended with spares in
# the edit list, since a metal-only change adds no cell.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_mode_constraints
report_stage final extracted
write_clock_arrivals $reports/final.clock.tsv

# SLACK AT THE MOVED PINS
set slack_file [open $reports/metal_slack.rpt w]
puts $slack_file [format "%-48s %10s %10s" "moved pin" "setup ps" "hold ps"]
foreach name $moved_pins {
  set pin [get_pins [string map {\\ {}} $name]]
  puts $slack_file [format "%-48s %10.1f %10.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $slack_file

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  error [format "the change leaves setup at %.1f ps and hold at %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
