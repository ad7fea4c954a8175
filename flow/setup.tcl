source [file join [file dirname [info script]] settings.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$master.lef
}

# A stage that sets corners before this file is sourced times the slow and the
# fast corner at once. The SRAM views are typical-only and serve both.
if {![info exists corners]} {
  set corners {slow}
}
set corner_libraries {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set options {}
  if {[llength $corners] > 1} {
    set options [list -corner $corner]
  }
  # Each corner reads the same releases as the slow one.
  set kind [dict get $corner_libraries $corner]
  foreach flavor $::env(VT_FLAVORS) {
    foreach group {AO_ OA_ SIMPLE_ INVBUF_ SEQ_} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}${flavor}VT_SS_nldm_*.lib*] {
        read_liberty {*}$options [string map [list _SS_ _${kind}_] $lib]
      }
    }
  }
  foreach master $::env(MACRO_MASTERS) {
    read_liberty {*}$options $::env(MACRO_VIEWS_DIR)/$master.lib
  }
}

# Reads the netlist or a stage's database, then the constraints.
proc load_design {source} {
  global platform
  if {$source eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $::env(RESULTS_DIR)/$source.odb
  }
  read_mode_constraints

  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance 1e-10
  # Clock wires are estimated as the layer they mostly take, not as the
  # platform's blend, which is about three times as resistive.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_layers

  set_dont_use $::env(DONT_USE_CELLS)
}

# The extra constraints name what the chain stitching adds, so they come in
# once it has run. Port budgets follow the built tree, so a stage reads the
# constraints again once its wires are extracted.
proc read_mode_constraints {} {
  read_constraints $::env(SDC_FILE)
  if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
    foreach file $::env(EXTRA_SDC_FILES) {
      read_constraints $file
    }
  }
  foreach file $::env(MARGIN_SDC_FILES) {
    read_constraints $file
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Routing layers need the tracks, which the floorplan makes.
proc set_layers {} {
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

# A pattern in the constraints that names no object stops the run. The
# object queries are wrapped while the file is read, pattern by pattern.
proc read_constraints {file} {
  global sdc_misses
  set sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      global sdc_misses
      set found [sdc_QUERY {*}$args]
      if {"-of_objects" ni $args} {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
          set word [lindex $args $i]
          if {$word in {-filter -hsc}} {
            lappend options $word [lindex $args [incr i]]
          } elseif {[string match -* $word]} {
            lappend options $word
          } else {
            lappend patterns {*}$word
          }
        }
        if {"-quiet" ni $options} {
          foreach pattern $patterns {
            if {[llength [sdc_QUERY -quiet {*}$options $pattern]] == 0} {
              lappend sdc_misses "QUERY $pattern"
            }
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::sdc_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $sdc_misses] > 0} {
    foreach miss $sdc_misses {
      puts "Constraint matches nothing: $miss"
    }
    error "[llength $sdc_misses] constraint queries in $file match nothing"
  }
}

# Repairs slew, load and fanout. Case analysis leaves the nets that it holds
# constant without wires or edges, so the repair would pass them by, yet
# sign-off judges their slew. The held ports are freed for the repair and the
# constraints are read again after it.
proc repair_design_rules {parasitics} {
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
  estimate_parasitics -$parasitics
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  read_mode_constraints
  estimate_parasitics -$parasitics
}

# Writes the database for the next stage and a DEF for other tools.
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
