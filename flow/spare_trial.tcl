set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_design final
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_mode_constraints

# TRIAL EDITS
# Spares are spliced into one register output of each unit, in front of one
# of its loads, without changing the function: inverter pairs, buffers, and
# the other kinds wired as buffers or inverters through the ties that they
# keep. A load qualifies with TRIAL_SETUP_SLACK of setup slack at both
# corners and an island within TRIAL_REACH of it. One spare flop goes on the
# clock tree and into a chain.
set splices {
  {INVx1 INVx2} {NAND2 NOR2} {XNOR2 OAI21} BUFx2 BUFx4 AND2 OR2 XOR2 OA21 OA222 AND4 OR5
}
set first_input {OA21 A1 OAI21 A1 OA222 A1}
set units $::env(TRIAL_UNITS)
set block [ord::get_db_block]

# Island centres, from the spare record.
set islands [dict create]
set record [open $::env(SPARE_RECORD)]
gets $record
while {[gets $record line] >= 0} {
  lassign [split $line \t] island - name master x y
  dict lappend islands $island [list $x $y]
}
close $record
proc island_distance {x y} {
  global islands
  set best 1e9
  dict for {island places} $islands {
    foreach place $places {
      lassign $place ix iy
      set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
  }
  return $best
}

proc pin_place {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
proc odb_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

set edits [open $::env(TRIAL_EDITS) w]
puts $edits "# Trial of the metal-only stage on release 2.2 (flow/spare_trial.tcl)"
set taken [dict create]
set index 0
foreach splice $splices {
  set unit [lindex $units [expr {$index % [llength $units]}]]
  incr index
  set found ""
  foreach register [lsort [lsearch -all -inline -glob $registers $unit.*]] {
    set output [get_pins -quiet $register/QN]
    if {[llength $output] == 0 || [string match *first_stage* $register]} {
      continue
    }
    set net [get_nets -of_objects $output]
    if {[dict exists $taken [get_full_name $net]]} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[regexp {/(SI|SE|CLK)$} $load_name] || [string match fakeram* [get_property [get_cells -of_objects $load] ref_name]]} {
        continue
      }
      set slack [get_property $load slack_max]
      if {$slack eq "" || $slack < $::env(TRIAL_SETUP_SLACK)} {
        continue
      }
      lassign [pin_place $load] x y
      if {[island_distance $x $y] > $::env(TRIAL_REACH)} {
        continue
      }
      set found [list $register [get_full_name $net] $load_name $slack]
      break
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    error "no load in $unit with $::env(TRIAL_SETUP_SLACK) ps of setup slack near an island"
  }
  lassign $found register net_name load_name slack
  dict set taken $net_name 1
  set load_cell [odb_name [get_cells -of_objects [get_pins $load_name]]]
  set load_pin $load_cell/[get_property [get_pins $load_name] lib_pin_name]
  puts $edits ""
  puts $edits [format "# %s: %s in front of %s (setup slack %.1f ps)" $unit [join $splice " and "] $load_name $slack]
  set source [odb_name [get_cells $register]]/QN
  set step 0
  foreach kind $splice {
    incr step
    set base [regsub {x[0-9]+$} $kind {}]
    set input [expr {[dict exists $first_input $base] ? [dict get $first_input $base] : "A"}]
    set new_net trial_${index}_wire_$step
    puts $edits "net $new_net"
    puts $edits "cell trial_${index}_cell_$step $kind $input=$source Y=$new_net near=$load_cell"
    set source $new_net
  }
  puts $edits "move $load_pin $source"
}

puts $edits ""
puts $edits "# The spare flop: on the nearest ungated leaf of core_clk and on the nearest chain"
puts $edits "flop trial_flop core_clk"
close $edits
puts "Trial edits written to $::env(TRIAL_EDITS)"
