proc unit_of {pin} {
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)\.} $pin -> unit]} {
    return $unit
  }
  if {[string first / $pin] < 0} {
    return port
  }
  return top
}

# The figures also go to NAME.metrics, one "key value" a line, for the
# run table.
proc report_stage {name {parasitics placement}} {
  set reports $::env(RESULTS_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # TIMING
  # A stage that has extracted its wires reports on them, the others estimate.
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/$name.hold.rpt
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

  # PATHS BY UNIT
  # The 2,000 latest ends, counted by the units where their paths start and end.
  set units [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 1999] {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set key "[unit_of $start] -> [unit_of $end]"
    set slack [$path_end slack]
    if {![dict exists $units $key]} {
      dict set units $key [list 0 $slack $start $end]
    }
    lassign [dict get $units $key] count worst
    if {$slack < $worst} {
      dict set units $key [list [incr count] $slack $start $end]
    } else {
      dict set units $key [lreplace [dict get $units $key] 0 0 [incr count]]
    }
  }
  set file [open $reports/$name.units.rpt w]
  puts $file [format "%-50s %6s %9s  %s" "start unit -> end unit" ends "worst ps" "worst path"]
  foreach {key value} [lsort -stride 2 -real -index {1 1} $units] {
    lassign $value count worst start end
    puts $file [format "%-50s %6d %9.1f  %s -> %s" $key $count [expr {$worst * 1e12}] $start $end]
  }
  close $file

  # AREA
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  # HOLD BUFFERS
  # Hold cells that lead to an SRAM input, possibly through other hold cells,
  # are counted on a line of their own.
  set hold_area 0.0
  set sram_hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    set nets [list [[$inst findITerm Y] getNet]]
    set to_sram 0
    for {set depth 0} {$depth < 16 && [llength $nets] > 0 && !$to_sram} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$load getMaster] isBlock]} {
            set to_sram 1
          } elseif {[string match hold* [$load getName]] && [$iterm isInputSignal]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {$to_sram} {
      set sram_hold_area [expr {$sram_hold_area + $area}]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # A congestion report is written only where the route overflows.
  set overflow 0
  if {[file exists $reports/$name.congestion.rpt]} {
    set file [open $reports/$name.congestion.rpt]
    set overflow [regexp -all {<item>} [read $file]]
    close $file
  }

  set metrics [open $::env(RESULTS_DIR)/$name.metrics w]
  foreach {key value} [list \
      stage $name \
      setup_wns_ps [format %.1f [expr {$setup_wns * 1e12}]] \
      setup_tns_ps [format %.1f [expr {$setup_tns * 1e12}]] \
      setup_failing_ends $failing \
      hold_wns_ps [format %.1f [expr {$hold_wns * 1e12}]] \
      overflow $overflow \
      cells $cells \
      cell_area_um2 [format %.1f $cell_area] \
      utilization_pct [format %.1f $utilization] \
      slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
      hold_cells $hold_cells \
      hold_area_pct [format %.2f [expr {100.0 * $hold_area / max($cell_area, 1.0)}]] \
      sram_hold_area_pct [format %.2f [expr {100.0 * $sram_hold_area / max($cell_area, 1.0)}]]] {
    puts $metrics "$key $value"
    puts [format "%-20s %s" $key $value]
  }
  close $metrics
}
