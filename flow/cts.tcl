set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_design $::env(TREE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# SRAM CLOCK PINS
# The macros come off the tree while it is built, so that the tree builder
# does not balance them with the flops, and are hung back on it afterwards
# ahead of the flops by their lead.
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_LEAF_CELLS) -max_skew $::env(CLOCK_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROOT BUFFER
# The chip's spine is matched to the block's mean arrival. Where a tree comes
# out shorter than the arrival that the spine was matched to, a weaker root
# buffer delays every sink alike, before the SRAM pins take their lead.
if {$::env(CLOCK_ROOT_CELL) ne ""} {
  set root_net [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]
  set root [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == input"]]
  if {[llength $root] != 1} {
    error "$::env(CLOCK_PORT) drives [llength $root] cells, not one root buffer"
  }
  replace_cell $root $::env(CLOCK_ROOT_CELL)
  estimate_parasitics -placement
  puts "Root buffer [get_full_name $root] is now $::env(CLOCK_ROOT_CELL)"
}

# The chains are stitched again, leaf by leaf, now that the leaves stand.
source [file join [file dirname [info script]] restitch.tcl]
restitch_chains
estimate_parasitics -placement

# SRAM CLOCKS BACK ON THE TREE
# The rising edge at a pin at the slow corner, midway between early and late.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}

proc timer_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc flop_mean {wanted} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    lassign [arrival [timer_pin $iterm]] clock time
    if {$clock eq $wanted} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "no flops on $wanted"
  }
  set mean [expr {$total / $count}]
  puts [format "Mean arrival at %d %s flops: %.1f ps" $count $wanted $mean]
  return $mean
}
set flop_mean [flop_mean $::env(CLOCK_PORT)]

# Buffers of the tree that no clock gate stands ahead of, each with the
# arrival at its output, latest first.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  lassign [arrival [timer_pin [$inst findITerm Y]]] clock time
  if {$clock eq $::env(CLOCK_PORT)} {
    lappend tree_buffers [list $inst $time {*}[centre $inst]]
  }
}
set tree_buffers [lsort -real -decreasing -index 1 $tree_buffers]

# Macros whose clock pins lie within 2 um share a buffer.
set groups {}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members gx gy
    if {abs($gx - $pin_x) < 2.0 && abs($gy - $pin_y) < 2.0} {
      lset groups $index 0 [concat $members [list $iterm]]
      set placed 1
    }
  }
  if {!$placed} {
    lappend groups [list [list $iterm] $pin_x $pin_y]
  }
}

# Joins a group's buffer to a tree buffer through repeaters along x, then y.
proc hang {name buffer driver x y pin_x pin_y hops} {
  global block db
  set net [[$driver findITerm Y] getNet]
  set repeaters {}
  set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set way [expr {$length * $hop / $hops}]
    set along [expr {min($way, abs($pin_x - $x))}]
    set repeater_x [expr {$x + ($pin_x >= $x ? $along : -$along)}]
    set up [expr {$way - $along}]
    set repeater_y [expr {$y + ($pin_y >= $y ? $up : -$up)}]
    set repeater [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_REPEATER)] ${name}_repeater_$hop]
    $repeater setLocation [dbu $repeater_x] [dbu $repeater_y]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_repeater_${hop}_clock]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  return $repeaters
}

proc unhang {buffer repeaters} {
  [$buffer findITerm A] disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
}

set leads [dict create {*}$::env(SRAM_CLOCK_LEAD)]
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_CELL)]
set index 0
foreach group $groups {
  lassign $group members pin_x pin_y
  set master_name [[[[lindex $members 0] getInst] getMaster] getName]
  set target [expr {$flop_mean - [dict get $leads $master_name]}]
  set name sram_clock_[incr index]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # It starts on the pins, and legalization moves it into the channel.
  $buffer setLocation [dbu $pin_x] [dbu $pin_y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }

  # Clock wire is slow on this kit, so the buffer stands by the pins, and a
  # tree net further off than SRAM_CLOCK_STEP reaches it through repeaters at
  # most that far apart. The tree buffers are tried by the arrival that they
  # promise, nearest the target first. The one that comes nearest is kept,
  # because delay buffers can mend an early pin but not a late one.
  set tries {}
  foreach entry $tree_buffers {
    lassign $entry driver time x y
    set hops [expr {int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / $::env(SRAM_CLOCK_STEP)))}]
    set promise [expr {$time + $::env(SRAM_CLOCK_COST) * max($hops, 1)}]
    lappend tries [list $driver $x $y $hops [expr {abs($promise - $target)}]]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 4 $tries] 0 $::env(SRAM_CLOCK_TRIES)] {
    lassign $entry driver x y hops
    set repeaters [hang $name $buffer $driver $x $y $pin_x $pin_y $hops]
    estimate_parasitics -placement
    lassign [arrival [timer_pin [lindex $members 0]]] clock reached
    set miss [expr {$reached > $target + $tolerance ? 1000.0 + $reached - $target : $target - $reached}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $entry $miss]
    }
    unhang $buffer $repeaters
  }
  lassign [lindex $best 0] chosen x y hops
  hang $name $buffer $chosen $x $y $pin_x $pin_y $hops
  estimate_parasitics -placement
  lassign [arrival [timer_pin [lindex $members 0]]] clock reached

  # Delay buffers make up what is still missing.
  set pads 0
  while {$reached < $target - $tolerance && $pads < 6} {
    set pins [lmap iterm $members {timer_pin $iterm}]
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_CELL) -load_pins $pins \
      -buffer_name ${name}_delay_$pads -net_name ${name}_delay_$pads
    estimate_parasitics -placement
    lassign [arrival [timer_pin [lindex $members 0]]] clock reached
    incr pads
  }
  puts [format "  %-12s %d x %-16s on %-40s %d delay buffers, pin at %6.1f ps for %6.1f" \
    $name [llength $members] $master_name [$chosen getName] $pads $reached $target]
}

# REGISTER PORT CLOCK
# reg_clk's own tree is far shorter than core_clk's. In shift mode the tester
# drives both in phase, so the register port's crossings and the lockup path
# would need hold cells for the difference. Delay buffers at the root bring
# its mean arrival to core_clk's, which costs nothing at 5 ns in functional
# mode.
set reg_mean [flop_mean $::env(REG_CLOCK_PORT)]
set reg_pads 0
while {$reg_mean < $flop_mean - $::env(REG_CLOCK_TOLERANCE) && $reg_pads < $::env(REG_CLOCK_MAX_BUFFERS)} {
  set root [get_nets -of_objects [get_ports $::env(REG_CLOCK_PORT)]]
  set loads [get_pins -of_objects $root -filter "direction == input"]
  insert_buffer -buffer_cell $::env(REG_CLOCK_DELAY_CELL) -load_pins $loads \
    -buffer_name reg_clock_delay_$reg_pads -net_name reg_clock_delay_$reg_pads
  estimate_parasitics -placement
  set reg_mean [flop_mean $::env(REG_CLOCK_PORT)]
  incr reg_pads
}
puts [format "%s: %d delay buffers at the root, mean arrival %.1f ps for %.1f" \
  $::env(REG_CLOCK_PORT) $reg_pads $reg_mean $flop_mean]
if {$reg_mean < $flop_mean - $::env(REG_CLOCK_TOLERANCE)} {
  error "$::env(REG_CLOCK_PORT) stays [format %.1f [expr {$flop_mean - $reg_mean}]] ps ahead of $::env(CLOCK_PORT)"
}

detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the constraints are read again once it
# stands.
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

save_stage cts
write_clock_arrivals $reports/cts.clock.tsv
