source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
load_design place

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# REGIONS
# The macros stand in columns. The widest gap between columns holds the
# control logic; the others, and the strips at the west and east ends, are
# the SRAM channels. The north band above the columns gets no island of its
# own, since the link registers fill it: the top islands of the control
# region and of each channel reach it.
lassign $::env(MACRO_HALO) halo_x halo_y
set core [$block getCoreArea]
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  if {[dict exists $columns $x0]} {
    lassign [dict get $columns $x0] - x1 y0 y1
    dict set columns $x0 [list $x0 $x1 [expr {min($y0, [um [$box yMin]])}] [expr {max($y1, [um [$box yMax]])}]]
  } else {
    dict set columns $x0 [list $x0 [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set columns [lsort -real -index 0 [dict values $columns]]
if {[llength $columns] == 0} {
  error "no macro columns found"
}
set column_top [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 3}]]

set edges [list [um [$core xMin]]]
foreach column $columns {
  lassign $column x0 x1
  lappend edges [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]
}
lappend edges [um [$core xMax]]
set gaps {}
foreach {x0 x1} $edges {
  lappend gaps [list $x0 $x1 [expr {$x1 - $x0}]]
}
set control [lindex [lsort -real -decreasing -index 2 $gaps] 0]
set bottom [um [$core yMin]]

# ISLAND CENTRES
# The control region takes a grid of islands. Each channel takes a column
# of them at the given fractions of the column height, the top one close
# enough to the band to reach the link registers over the macros beside it.
set centres {}
lassign $::env(SPARE_CONTROL_GRID) grid_columns grid_rows
set height [expr {$column_top - $bottom}]
foreach gap $gaps {
  lassign $gap x0 x1
  if {$gap eq $control} {
    for {set column 0} {$column < $grid_columns} {incr column} {
      for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $grid_columns}]
        set y [expr {$bottom + ($row + 0.5) * $height / $grid_rows}]
        lappend centres [list control $x $y]
      }
    }
  } else {
    foreach fraction $::env(SPARE_CHANNEL_ISLANDS) {
      lappend centres [list channel [expr {($x0 + $x1) / 2.0}] [expr {$bottom + $fraction * $height}]]
    }
  }
}

# FREE SITES
# The rows stop at every macro halo. Taps and endcaps are fixed, and an
# island's cells may not overlap them or each other.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first free place at or east of x in a row for a cell of this width,
# or -1 where the row segment ends first.
proc free_place {row_entry x width} {
  global taken site_width
  lassign $row_entry row x0 y0 x1
  set x [expr {$x0 + int(ceil(double($x - $x0) / $site_width)) * $site_width}]
  set x [expr {max($x, $x0)}]
  set moved 1
  while {$moved} {
    set moved 0
    if {$x + $width > $x1} {
      return -1
    }
    if {[dict exists $taken $y0]} {
      foreach span [dict get $taken $y0] {
        lassign $span start end
        if {$x < $end && $start < $x + $width} {
          set x [expr {$x0 + int(ceil(double($end - $x0) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
  }
  return $x
}

# The row segment that holds a point, or the nearest one below or above it
# at that x.
proc row_at {x y} {
  global rows
  set best ""
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1} {
      continue
    }
    set distance [expr {abs(($y0 + $y1) / 2.0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $entry $distance]
    }
  }
  if {$best eq ""} {
    error "no row at [um $x], [um $y] um"
  }
  return [lindex $best 0]
}

proc row_offset {entry offset} {
  global rows
  lassign $entry row x0 y0 x1 y1
  set wanted [expr {$y0 + $offset * ($y1 - $y0)}]
  set centre [expr {($x0 + $x1) / 2}]
  foreach other $rows {
    lassign $other - ox0 oy0 ox1
    if {$oy0 == $wanted && $ox0 <= $centre && $centre < $ox1} {
      return $other
    }
  }
  return ""
}

# ISLANDS
# Each island holds the same cells, packed west to east into rows of
# SPARE_ISLAND_WIDTH about its centre, the rows taken alternately below and
# above the middle one. The ties come last, so they sit by the cells whose
# inputs they hold.
set high_inputs [dict create {*}$::env(SPARE_HIGH_INPUTS)]
set island_width [dbu $::env(SPARE_ISLAND_WIDTH)]
set record [open $::env(RESULTS_DIR)/spares.tsv w]
puts $record "island\tregion\tinstance\tmaster\tx_um\ty_um\torient\tpin\tnet"
set spare_area 0.0
set island 0
foreach centre $centres {
  lassign $centre region x y
  incr island
  set middle [row_at [dbu $x] [dbu $y]]
  set row_list [list $middle]
  set offsets {0}
  for {set step 1} {$step < 8} {incr step} {
    lappend offsets -$step $step
  }
  set high_net [odb::dbNet_create $block spare_${island}_high]
  set low_net [odb::dbNet_create $block spare_${island}_low]
  set names [dict create]
  set masters [concat $::env(SPARE_CELLS) $::env(SPARE_TIES)]
  set offset_index 0
  set row_entry $middle
  set cursor [expr {[dbu $x] - $island_width / 2}]
  set row_end [expr {$cursor + $island_width}]
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set width [$master getWidth]
    set place [free_place $row_entry $cursor $width]
    while {$place < 0 || $place + $width > $row_end} {
      incr offset_index
      if {$offset_index >= [llength $offsets]} {
        error "island $island at [format {%.1f %.1f} $x $y] um does not fit"
      }
      set row_entry [row_offset $middle [lindex $offsets $offset_index]]
      if {$row_entry eq ""} {
        continue
      }
      set cursor [expr {[dbu $x] - $island_width / 2}]
      set place [free_place $row_entry $cursor $width]
    }
    lassign $row_entry row x0 y0
    regexp {^([A-Z0-9]+?)x} $master_name -> kind
    set kind [string tolower $kind]
    dict incr names $kind
    set name spare_${island}_${kind}
    if {[dict get $names $kind] > 1 || [llength [lsearch -all -glob $masters [string toupper $kind]x*]] > 1} {
      set name ${name}_[dict get $names $kind]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $place $y0
    $inst setPlacementStatus FIRM
    dict lappend taken $y0 [list $place [expr {$place + $width}]]
    set cursor [expr {$place + $width}]
    set spare_area [expr {$spare_area + [um $width] * [um [$master getHeight]]}]

    # Ties: the listed inputs to the island's TIEHI, every other input,
    # and all of a flop's, to its TIELO. Outputs stay open.
    set base [lindex [split $master_name _] 0]
    set kind_high [expr {[dict exists $high_inputs $base] ? [dict get $high_inputs $base] : {}}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getIoType] eq "INPUT"} {
        set net [expr {$pin in $kind_high ? $high_net : $low_net}]
        $iterm connect $net
      } elseif {[string match TIEHI* $master_name]} {
        $iterm connect $high_net
        set net $high_net
      } elseif {[string match TIELO* $master_name]} {
        $iterm connect $low_net
        set net $low_net
      } else {
        set net ""
      }
      puts $record [join [list $island $region $name $master_name [format %.3f [um $place]] [format %.3f [um $y0]] \
        [$inst getOrient] $pin [expr {$net eq "" ? "-" : [$net getName]}]] \t]
    }

    # Repair and sizing leave the gates and ties alone. A flop stays free,
    # since the tree builder stops at a don't-touch flop; its fixed place
    # holds it.
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
}
close $record
puts [format "Spares: %d islands of %d cells, %.1f um2" $island [llength $masters] $spare_area]

# LEGALIZATION
# The islands are fixed, and the cells that they cover move aside.
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_constrained
save_stage spares
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]] $::env(RESULTS_DIR)/spares.v

# ROUTABILITY
file delete -force $reports/spares.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/spares.congestion.rpt

# REPORTS
report_stage spares
