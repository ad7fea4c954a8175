set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]

# One pass a mode: the functional pass works on the routed database, the
# shift pass on what the functional pass left.
set mode $::env(ECO_MODE)
set stage eco_$mode
if {$mode eq "func"} {
  set previous route
} elseif {$mode eq "shift"} {
  set previous eco_func
  set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
  set ::env(EXTRA_SDC_FILES) {}
} else {
  error "ECO_MODE must be func or shift, not $mode"
}
load_design $previous
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# EXTRACTION
# Both corners take the same extracted wires.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  read_mode_constraints
}

# VIOLATIONS
# An end misses when its slack is under the stage's margin, which covers the
# gap between this extraction and sign-off's.
# The ends under the margin, each with its worst slack in ps and corner. The
# constraints give times in ps.
proc missing_ends {delay margin} {
  set ends [dict create]
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -scene $corner \
        -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
        dict set ends $name [list $slack $corner]
      }
    }
  }
  return $ends
}

proc violations {} {
  set ::missing_setup [missing_ends max $::env(ECO_SETUP_MARGIN)]
  set ::missing_hold [missing_ends min $::env(ECO_HOLD_MARGIN)]
  return [dict create \
    setup [dict size $::missing_setup] \
    hold [dict size $::missing_hold] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]]
}

proc misses {found} {
  return [expr {[dict get $found setup] + [dict get $found hold] + [dict get $found slew] \
    + [dict get $found capacitance] + [dict get $found fanout]}]
}

# Each cell's master and place, and each net's pins, to find what a repair
# touched.
proc layout_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

extract $stage.before
set before [violations]
puts "$mode before: $before"

set report [open $reports/$stage.rpt w]
puts $report "ECO pass in $mode mode on the $previous database, extracted, at the slow and fast corners"
puts $report "margins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"
puts $report ""
puts $report [format "%-14s %10s" "before" ""]
dict for {key value} $before {
  puts $report [format "  %-14s %10s" $key $value]
}
foreach {check ends} [list setup $missing_setup hold $missing_hold] {
  foreach {name figures} [lrange [lsort -stride 2 -real -index {1 0} $ends] 0 79] {
    puts $report [format "  %-5s %8.1f ps  %-5s  %s" $check {*}$figures $name]
  }
}

if {[misses $before] == 0} {
  puts $report ""
  puts $report "Nothing to repair: the database is written unchanged."
  close $report
  puts "$mode: nothing to repair"
  save_stage $stage
  file copy -force $::env(RESULTS_DIR)/$stage.before.spef $::env(RESULTS_DIR)/$stage.spef
  report_stage $stage extracted
  exit
}

# REPAIR
# Only what misses is repaired. The cells that stay are locked while the new
# and resized ones are legalized, so that no routed cell moves.
lassign [layout_state] cells_before nets_before
# The router may add options of its own that keep the repair to the ends
# that miss.
set eco_setup_options {}
set eco_hold_options {}
if {[info exists ::env(ECO_REPAIR_HOOK)] && $::env(ECO_REPAIR_HOOK) ne ""} {
  source $::env(ECO_REPAIR_HOOK)
}
global_route -start_incremental
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}
if {[dict get $before setup] > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$eco_setup_options
}
if {[dict get $before hold] > 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    {*}$eco_hold_options
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins, cells or places changed are taken off,
# so that the router lays them anew.
lassign [layout_state] cells_after nets_after
set added {}
set changed {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $state 0]"
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend changed "$name [lindex [dict get $cells_before $name] 0] -> [lindex $state 0]"
  }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [dict size $cells_after]}]
set touched_cells [dict create]
foreach entry [concat $added $changed] {
  dict set touched_cells [lindex $entry 0] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The repair itself may have taken wires off the nets that it changed.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1

# RESULT
extract $stage
set after [violations]
puts "$mode after: $after"
puts $report ""
puts $report [format "%-14s %10s" "after" ""]
dict for {key value} $after {
  puts $report [format "  %-14s %10s" $key $value]
}
puts $report ""
puts $report "[llength $added] cells added, [llength $changed] resized or moved, $removed removed, $rerouted nets routed again incrementally"
foreach entry [lrange [lsort $added] 0 49] {
  puts $report "  added    $entry"
}
foreach entry [lrange [lsort $changed] 0 49] {
  puts $report "  changed  $entry"
}
close $report

save_stage $stage
report_stage $stage extracted
