set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set mode $::env(MODE)
if {$mode eq "func"} {
  set sdc_files [list $::env(SDC_FILE) {*}$::env(EXTRA_SDC_FILES)]
  # The layout's own margins (MARGIN_SDC_FILES) stay out, as at sign-off.
} elseif {$mode eq "shift"} {
  set sdc_files [list $::env(SHIFT_SDC_FILE)]
} else {
  error "MODE must be func or shift, not '$mode'"
}

# FINAL LAYOUT
# The wires come in before the constraints, as at sign-off, so that the port
# budgets are taken against the extracted clock arrivals.
read_db $::env(RESULTS_DIR)/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
foreach file $sdc_files {
  read_constraints $file
}
set_propagated_clock [all_clocks]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set report_file $reports/final.paths.$mode.rpt
file delete -force $report_file
set report [open $report_file.new w]

# PATH CLASSES
proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}

proc is_sram_pin {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

proc is_register_pin {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]] > 0}]
}

proc is_scan_end {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  if {[string match scan_lockup_* [get_full_name $cell]]} {
    return [expr {$name eq "D"}]
  }
  return [expr {$name eq "SI" && [string match SDF* [get_property $cell ref_name]]}]
}

proc is_gate_enable {pin} {
  if {[is_port $pin]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [expr {[string match ICG* [get_property $cell ref_name]] && [get_property $pin lib_pin_name] eq "ENA"}]
}

proc is_link_register {pin} {
  set name [get_full_name $pin]
  return [expr {[regexp {^u_dispatch_crossbar\.(g_link\[\d+\]\.(out|skid)|(out|skid)_valid)\[} $name]
    || [regexp {^u_completion_arbiter\.(g_link\[\d+\]\.entry|link_valid)\[} $name]}]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# The first rule that fits names the class. A chain's tail to scan_out
# counts as scan too.
proc path_class {start end start_clock end_clock} {
  set pins [list $start $end]
  set names [list [get_full_name $start] [get_full_name $end]]
  if {[is_scan_end $end] || [regexp {^scan_(in|out)} [lindex $names 0]] || [string match scan_out* [lindex $names 1]]} {
    return scan
  }
  if {$start_clock ne "none" && $end_clock ne "none" && $start_clock ne $end_clock} {
    return crossing
  }
  if {[is_gate_enable $end]} {
    return "clock gate"
  }
  if {[is_sram_pin $start] || [is_sram_pin $end]} {
    return SRAM
  }
  foreach pin $pins name $names {
    if {([is_port $pin] && [regexp {^(work|cpl)_} $name]) || [is_link_register $pin]} {
      return "north link"
    }
  }
  foreach pattern {axi_* reg_*} class {AXI "register port"} {
    foreach pin $pins name $names {
      if {[is_port $pin] && [string match $pattern $name]} {
        return $class
      }
    }
  }
  foreach name $names {
    if {[string match u_reference_scoreboard.* $name]} {
      return scoreboard
    }
  }
  set unit [unit_of [lindex $names 1]]
  if {$unit in {port top}} {
    set unit [unit_of [lindex $names 0]]
  }
  return "other ($unit)"
}

# A path as the timer prints it. Its slack must agree with the path found.
proc path_text {delay corner path_end} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -to [$path_end pin] -group_path_count 1 \
      -endpoint_path_count 1 -format full -digits 1
  }
  if {[string trim $text] eq ""} {
    error "no $delay path printed to [get_full_name [$path_end pin]]"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> printed]} {
    error "no slack line in the $delay path to [get_full_name [$path_end pin]]:\n$text"
  }
  set found [expr {[$path_end slack] * 1e12}]
  if {abs($printed - $found) > 0.1} {
    error "the $delay path to [get_full_name [$path_end pin]] prints $printed ps but was found at $found ps"
  }
  return [string trim $text \n]
}

# WORST PATHS
set path_columns "%9s  %-28s  %-11s  %-11s  %s"
set path_line "%9.1f  %-28s  %-11s  %-11s  %s -> %s"
set worst_ends {}
foreach {check delay corner library} {setup max slow SS hold min fast FF} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 4]
  if {[llength $ends] == 0} {
    error "no $check paths at the $corner corner in $mode mode"
  }
  dict set worst_ends $check [lindex $ends 0]

  puts $report "WORST [string toupper $check] PATHS AT $library ($corner corner, $mode mode)"
  puts $report [format $path_columns "slack ps" class "start clock" "end clock" "start point -> end point"]
  foreach path_end $ends {
    set start [$path_end startpoint]
    set end [$path_end pin]
    set start_clock [clock_name [$path_end source_clk]]
    set end_clock [clock_name [$path_end target_clk]]
    puts $report [format $path_line [expr {[$path_end slack] * 1e12}] \
      [path_class $start $end $start_clock $end_clock] $start_clock $end_clock \
      [get_full_name $start] [get_full_name $end]]
  }
  puts $report ""
}

# PORT PATHS
# The worst path from each edge's inputs and to its outputs, for the record
# of the pin order.
puts $report "WORST PORT PATHS ($mode mode): setup at the slow corner, hold at the fast corner"
puts $report [format "%-22s %10s %10s  %s" "ports" "setup ps" "hold ps" "worst setup path"]
foreach {title direction patterns} {
  "north inputs" from {work_ready* cpl_valid* cpl_data*}
  "north outputs" to {work_valid* work_data* cpl_ready*}
  "AXI inputs" from {axi_arready axi_r* axi_awready axi_wready axi_b*}
  "AXI outputs" to {axi_ar* axi_rready axi_aw* axi_w* axi_bready}
} {
  set ports [get_ports -filter "direction == [expr {$direction eq {from} ? {input} : {output}}]" $patterns]
  if {[llength $ports] == 0} {
    error "no $title"
  }
  set figures {}
  set described ""
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -$direction $ports -path_delay $delay -corner $corner -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no $delay path $direction the $title"
    }
    set path_end [lindex $ends 0]
    lappend figures [format %.1f [expr {[$path_end slack] * 1e12}]]
    if {$delay eq "max"} {
      set described "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end pin]]"
    }
  }
  puts $report [format "%-22s %10s %10s  %s" $title {*}$figures $described]
}
puts $report ""

foreach {check delay corner} {setup max slow hold min fast} {
  puts $report "WORST [string toupper $check] PATH ($corner corner)"
  puts $report [path_text $delay $corner [dict get $worst_ends $check]]
  puts $report ""
}

# CLOCK-GATE ENABLES
# An enable is captured at the gate's clock pin, a leaf or more ahead of the
# flops that the gate feeds, so these ends are read as a class of their own.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
puts $report "CLOCK-GATE ENABLES ($mode mode): [llength $gate_enables] gates"
if {[llength $gate_enables] == 0} {
  error "no clock gate in the design"
}
foreach {check delay corner library} {setup max slow SS hold min fast FF} {
  set ends [find_timing_paths -to $gate_enables -path_delay $delay -corner $corner -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 4]
  if {[llength $ends] == 0} {
    error "no $check path to a clock-gate enable in $mode mode"
  }
  puts $report "worst $check at $library"
  foreach path_end $ends {
    puts $report [format "%9.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
}
puts $report ""

# SRAM HOLD
# The constraints derate the SRAM's delays by 10% because its views are
# typical-only, but a derate of cell delays leaves the library's hold time
# alone. The worst hold path into a macro is shown again less 10% of that
# hold time, the margin that its slack lacks.
set sram_inputs [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input"]
set sram_ends [find_timing_paths -path_delay min -corner fast -to $sram_inputs -group_path_count 1 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $sram_ends] == 0} {
  error "no hold path into an SRAM pin in $mode mode"
}
set sram_end [lindex $sram_ends 0]
set text [path_text min fast $sram_end]
if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $text -> hold_time]} {
  error "no library hold time in the hold path to [get_full_name [$sram_end pin]]:\n$text"
}
set margin [expr {0.1 * $hold_time}]
set slack [expr {[$sram_end slack] * 1e12}]
set worst_hold [dict get $worst_ends hold]
puts $report "SRAM HOLD WITH THE TYPICAL-ONLY MARGIN"
if {[is_sram_pin [$worst_hold pin]]} {
  puts $report "The worst hold path ends at an SRAM pin."
} else {
  puts $report [format "The worst hold path ends at %s (%.1f ps), not at an SRAM pin. The worst into an SRAM pin is:" \
    [get_full_name [$worst_hold pin]] [expr {[$worst_hold slack] * 1e12}]]
}
puts $report [format "%-34s %s" "end point" [get_full_name [$sram_end pin]]]
puts $report [format "%-34s %s" "start point" [get_full_name [$sram_end startpoint]]]
puts $report [format "%-34s %7.1f ps" "slack at FF" $slack]
puts $report [format "%-34s %7.1f ps" "library hold time" $hold_time]
puts $report [format "%-34s %7.1f ps" "margin, 10% of the hold time" $margin]
puts $report [format "%-34s %7.1f ps" "slack less the margin" [expr {$slack - $margin}]]
puts $report ""

# HOLD CELLS
# Each hold cell is followed through hold cells, buffers and inverters to the
# pins that it feeds and back to the pin that drives it.
proc is_pass_through {cell} {
  set name [get_full_name $cell]
  return [expr {[string match hold* $name] || [string match scan_in_delay_* $name]
    || [get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc hold_loads {cell} {
  set loads {}
  set queue [list $cell]
  set seen [dict create [get_full_name $cell] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [get_nets -of_objects [get_pins -of_objects $current -filter "direction == output"]]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads $port
      }
    }
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {![is_pass_through $load]} {
        lappend loads $pin
      } elseif {![dict exists $seen [get_full_name $load]]} {
        dict set seen [get_full_name $load] 1
        lappend queue $load
      }
    }
  }
  return $loads
}

proc hold_driver {cell} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "[get_full_name $cell] has [llength $inputs] inputs"
    }
    set net [get_nets -of_objects $inputs]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0} {
      return [lindex $ports 0]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "[get_full_name $net] before [get_full_name $cell] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    if {![is_pass_through $cell]} {
      return $driver
    }
  }
  error "no driver within 64 buffers before [get_full_name $cell]"
}

# Where a hold cell feeds logic, its end beyond the logic is taken from the
# worst hold path through the cell, or from the worst setup path where hold
# is not checked (a crossing, say).
proc end_through {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach delay {min max} {
    set ends [find_timing_paths -through $output -path_delay $delay -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] > 0} {
      return [[lindex $ends 0] pin]
    }
  }
  return ""
}

proc clocks_at {pin} {
  set names {}
  if {[is_port $pin]} {
    set clocks [get_property $pin clock_domains]
  } elseif {[is_register_pin $pin]} {
    set clocks {}
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      lappend clocks {*}[get_property $clock_pin clocks]
    }
  } else {
    set clocks [get_property $pin clock_domains]
  }
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  return $names
}

# The class, the driver and the end that decided it. A driver that is not a
# register gives the clocks of the arrivals that reach it.
proc hold_class {cell} {
  if {[string match scan_in_delay_* [get_full_name $cell]]} {
    return [list "scan input delay" {} {}]
  }
  set driver [hold_driver $cell]
  set ends {}
  foreach load [hold_loads $cell] {
    if {[is_port $load] || [is_sram_pin $load] || [is_register_pin $load]} {
      lappend ends $load
    } elseif {![info exists logic_end]} {
      set logic_end [end_through $cell]
      if {$logic_end ne ""} {
        lappend ends $logic_end
      }
    }
  }
  if {[llength $ends] == 0} {
    error "no end found after [get_full_name $cell]"
  }

  foreach end $ends {
    if {[is_scan_end $end]} {
      return [list "scan hop" $driver $end]
    }
  }
  foreach end $ends {
    if {[is_sram_pin $end]} {
      return [list "SRAM input" $driver $end]
    }
  }
  if {[is_port $driver]} {
    set clocks [clocks_at $driver]
  } else {
    set clocks [get_property $driver clock_domains]
    set clocks [lmap clock $clocks {get_name $clock}]
  }
  foreach end $ends {
    if {![is_port $end]} {
      set launch [lsort -unique $clocks]
      set capture [clocks_at $end]
      if {[llength [lsort -unique [concat $launch $capture]]] > 1} {
        return [list crossing $driver $end]
      }
    }
  }
  if {[is_port $driver]} {
    return [list port $driver [lindex $ends 0]]
  }
  foreach end $ends {
    if {[is_port $end]} {
      return [list port $driver $end]
    }
  }
  return [list functional $driver [lindex $ends 0]]
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }

  # The shift stage lists the hold cells that its own repair added. Without
  # that list no cell is given a mode.
  set shift_list $reports/shift.hold_cells.txt
  set shift_cells [dict create]
  set recorded [file exists $shift_list]
  if {$recorded} {
    set file [open $shift_list]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set number 0
    foreach line $lines {
      incr number
      if {![regexp {^\S+$} $line name] || [$block findInst $name] eq "NULL"} {
        error "$shift_list line $number names no cell of the layout: '$line'"
      }
      dict set shift_cells $name 1
    }
    if {[dict size $shift_cells] == 0} {
      error "$shift_list is empty"
    }
  }

  set hold_cells [concat [get_cells -quiet hold*] [get_cells -quiet scan_in_delay_*]]
  if {[llength $hold_cells] == 0} {
    error "the layout has no hold cells"
  }
  set counts [dict create]
  foreach cell $hold_cells {
    set name [get_full_name $cell]
    lassign [hold_class $cell] class driver end
    # The scan input delays are no repair's, so only the list can place them.
    if {$recorded && [dict exists $shift_cells $name]} {
      set cell_mode "shift repair"
    } elseif {$recorded && $class ne "scan input delay"} {
      set cell_mode "func repair"
    } else {
      set cell_mode "mode not recorded"
    }
    set master [[$block findInst $name] getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set key [list $class $cell_mode]
    if {![dict exists $counts $key]} {
      set example $name
      if {$driver ne ""} {
        append example ": [get_full_name $driver] -> [get_full_name $end]"
      }
      dict set counts $key [list 0 0.0 $example]
    }
    lassign [dict get $counts $key] count class_area example
    dict set counts $key [list [incr count] [expr {$class_area + $area}] $example]
  }

  puts $report "HOLD CELLS BY CLASS"
  puts $report [format "Standard-cell area %.1f um2, %d hold cells." $cell_area [llength $hold_cells]]
  if {$recorded} {
    puts $report "The shift stage lists [dict size $shift_cells] cells as its own repair, and the other hold cells are the functional repair."
    set modes {"func repair" "shift repair" "mode not recorded"}
  } else {
    puts $report "There is no $shift_list, so the repair mode of the cells is not recorded."
    set modes {"mode not recorded"}
  }
  puts $report [format "%-17s %-18s %6s %9s %8s  %s" class mode cells "area um2" "share %" example]
  set total_count 0
  set total_area 0.0
  foreach class {"scan hop" "SRAM input" crossing port functional "scan input delay"} {
    foreach cell_mode $modes {
      set count 0
      set class_area 0.0
      set example ""
      if {[dict exists $counts [list $class $cell_mode]]} {
        lassign [dict get $counts [list $class $cell_mode]] count class_area example
      } elseif {$cell_mode eq "mode not recorded" && $recorded} {
        continue
      }
      incr total_count $count
      set total_area [expr {$total_area + $class_area}]
      puts $report [string trimright [format "%-17s %-18s %6d %9.1f %8.2f  %s" $class $cell_mode $count \
        $class_area [expr {100.0 * $class_area / $cell_area}] $example]]
    }
  }
  puts $report [format "%-17s %-18s %6d %9.1f %8.2f" all "" $total_count $total_area \
    [expr {100.0 * $total_area / $cell_area}]]
  if {$total_count != [llength $hold_cells]} {
    error "[llength $hold_cells] hold cells but $total_count in the classes"
  }
}

close $report
file rename -force $report_file.new $report_file
