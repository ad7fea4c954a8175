source [file join [file dirname [info script]] setup.tcl]
load_design netlist

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# MACROS BY GROUP
proc macros_matching {patterns master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] $inst]
        break
      }
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set command_macros [macros_matching $::env(COMMAND_MACROS) fakeram_256x128]
set descriptor_macros [macros_matching $::env(DESCRIPTOR_MACROS) fakeram_256x64]
set slice_macros [macros_matching $::env(SLICE_MACROS) fakeram_256x64]
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
if {[llength $command_macros] != 4 || [llength $descriptor_macros] != 2
    || [llength $slice_macros] != 8 || [llength $all_macros] != 14} {
  error "macros found: [llength $command_macros] command, [llength $descriptor_macros] descriptor,\
    [llength $slice_macros] slice, [llength $all_macros] in all; 4, 2, 8 and 14 expected"
}

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization. The die, which is the core and its margin, has the aspect ratio.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set margin $::env(CORE_MARGIN)
set ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set a $ratio
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# The outline was frozen with the RTL. The derivation above stays as a report
# of what the current netlist would ask for.
puts [format "Outline from the netlist: %d sites by %d rows" $sites $rows]
if {$::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) sites rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

puts [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# NORTH BAND
lassign $::env(MACRO_HALO) halo_x halo_y
set band [expr {$core_height - $::env(COLUMN_HEIGHT) - $halo_y}]
puts [format "North band above the macro columns: %.2f um" $band]
if {$band < $::env(NORTH_BAND_MIN)} {
  error [format "north band %.2f um is under NORTH_BAND_MIN %.2f um" $band $::env(NORTH_BAND_MIN)]
}

# MACRO COLUMNS
# West of the centre the pins face east (MY, R180 above), east of it they
# face west (R0, MX above). Each column's channel lies on its pin side.
# The upper macro of a pair is mirrored so that both clock pins meet in
# the middle of the column.
set macro_width [um [[[lindex $command_macros 0] getMaster] getWidth]]
set short_height [um [[[lindex $slice_macros 0] getMaster] getHeight]]
set upper_offset [expr {ceil($short_height / $row_height) * $row_height}]
set column_pitch [expr {$macro_width + 2 * $halo_x + $::env(CHANNEL_WIDTH)}]
set free_width [expr {$core_width - 9 * $column_pitch}]
lassign $::env(ZONE_SHARES) west_share centre_share east_share
if {$free_width < 0 || abs($west_share + $centre_share + $east_share - 1.0) > 1e-6} {
  error "no room for the macro columns, or ZONE_SHARES does not add up to 1"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set columns {}
foreach inst $command_macros {
  lappend columns [list west $inst]
}
lappend columns [list west {*}$descriptor_macros]
for {set lane 0} {$lane < 4} {incr lane} {
  lappend columns [list east [lindex $slice_macros $lane] [lindex $slice_macros [expr {$lane + 4}]]]
}

set x [expr {$margin + $west_share * $free_width}]
set y $margin
set previous_side west
foreach column $columns {
  set insts [lassign $column side]
  if {$side eq "east" && $previous_side eq "west"} {
    set x [expr {$x + $centre_share * $free_width}]
  }
  set previous_side $side
  if {$side eq "west"} {
    set macro_x [expr {$x + $halo_x}]
    set orients {MY R180}
  } else {
    set macro_x [expr {$x + $::env(CHANNEL_WIDTH) + $halo_x}]
    set orients {R0 MX}
  }
  set macro_x [expr {$margin + [snap [expr {$macro_x - $margin}] $site_width]}]
  foreach inst $insts orient $orients offset [list 0 $upper_offset] {
    if {$inst eq ""} {
      break
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x [expr {$y + $offset}]] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  }
  set x [expr {$x + $column_pitch}]
}

# ROWS AND TAPS
set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage floorplan
