set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF EACH SCAN FLOP
# The clock pin's net is followed back through clock gates, buffers and
# inverters to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [[$iterm getInst] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set tail_clock $::env(SCAN_TAIL_CLOCK)
set head {}
set tail {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set entry [list $inst {*}[location $inst]]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq $tail_clock} {
    lappend tail $entry
  } else {
    lappend head $entry
  }
}

# CHAIN LENGTHS
# The flops of the tail clock all end the last chain, so that chain takes
# that many fewer flops of the main clock.
set chains $::env(SCAN_CHAINS)
set total [expr {[llength $head] + [llength $tail]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
}
set tail_chain [expr {$chains - 1}]
if {[lindex $lengths $tail_chain] <= [llength $tail]} {
  error "the [llength $tail] $tail_clock flops do not fit into one chain of [lindex $lengths $tail_chain]"
}

# ORDER BY PLACE
# The main clock's flops are cut into slices along the strip, west to east,
# one for each chain. The tail chain takes the westmost slice, where the
# register port lies. Each slice is walked in bands, east and west in turn.
proc serpentine {entries} {
  if {[llength $entries] == 0} {
    return {}
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set band [expr {max(sqrt($width * $height / [llength $entries]) * 1.5, 0.54)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {int(([lindex $entry 2] - $bottom) / $band)}] $entry
  }
  set ordered {}
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $index]]
    if {$index % 2} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
  }
  return $ordered
}

set head [lsort -real -index 1 $head]
set order [list $tail_chain]
for {set chain 0} {$chain < $tail_chain} {incr chain} {
  lappend order $chain
}
set start 0
set members [dict create]
foreach chain $order {
  set count [lindex $lengths $chain]
  if {$chain == $tail_chain} {
    set count [expr {$count - [llength $tail]}]
  }
  dict set members $chain [serpentine [lrange $head $start [expr {$start + $count - 1}]]]
  incr start $count
}

# STITCHING
# Each flop shifts from the output of the one before it. ASAP7's scan flop
# has QN alone, so the data inverts at every flop, and the shift check allows
# for that.
proc shift_from {inst net} {
  set input [$inst findITerm SI]
  $input disconnect
  $input connect $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_qn]
  }
  return [$output getNet]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set record [open $::env(RESULTS_DIR)/scan_chains.place.tsv w]
puts $record "chain\tposition\tinstance\tkind\tclock"
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set core_clock_net [[$block findBTerm $::env(SCAN_LOCKUP_CLOCK)] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net $block $::env(SCAN_IN_PORT)\[$chain\]]
  set position 0
  set previous ""
  foreach entry [dict get $members $chain] {
    set inst [lindex $entry 0]
    shift_from $inst $net
    set net [output_net $block $inst]
    puts $record "$chain\t[incr position]\t[$inst getName]\tflop\t$::env(SCAN_LOCKUP_CLOCK)"
    set previous $inst
  }

  # A latch open while the main clock is low holds the last bit of the main
  # clock's part for the first flop of the tail clock, so that the two
  # trees may differ by up to half a shift period.
  if {$chain == $tail_chain && [llength $tail] > 0} {
    set ordered [serpentine $tail]
    set first [lindex $ordered 0]
    lassign [location $previous] x0 y0
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    $lockup setLocation [dbu [expr {([lindex $first 1] + $x0) / 2}]] [dbu [expr {([lindex $first 2] + $y0) / 2}]]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect $core_clock_net
    set net [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$lockup findITerm Q] connect $net
    puts $record "$chain\t0\t[$lockup getName]\tlockup\t$::env(SCAN_LOCKUP_CLOCK)"
    foreach entry $ordered {
      set inst [lindex $entry 0]
      shift_from $inst $net
      set net [output_net $block $inst]
      puts $record "$chain\t[incr position]\t[$inst getName]\tflop\t$tail_clock"
      set previous $inst
    }
  }

  # The output port loses its tie cell and gets a buffer from the last flop.
  set out_net [port_net $block $::env(SCAN_OUT_PORT)\[$chain\]]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    if {[llength [$out_net getITerms]] != 1} {
      error "[$out_net getName] drives more than its port"
    }
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [location $previous] x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
}
close $record

set sizes [lmap chain [dict keys $members] {expr {[llength [dict get $members $chain]] + ($chain == $tail_chain ? [llength $tail] : 0)}}]
puts "Scan chains: $chains, [llength $head] $::env(SCAN_LOCKUP_CLOCK) and [llength $tail] $tail_clock flops,\
  [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] a chain"

# SCAN ENABLE TREE
# Every scan enable pin of a flop or clock gate is taken off the buffers that
# placement put on scan_en, and hung on a tree of its own: groups of nearby
# pins under one buffer, groups of those buffers under the next level, up to
# a few buffers on the port.
set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set enable_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL" || [string match ICG* $master]} {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    $pin disconnect
    lappend enable_pins [list $pin {*}[location $inst]]
  }
}

# Buffers and inverters left without a load go.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}

# Splits a group at its median along its longer side until every part
# holds at most the given count.
proc split_group {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

set loads $enable_pins
set level 0
foreach {limit cell} $::env(SCAN_ENABLE_LEVELS) {
  incr level
  set master [$db findMaster $cell]
  set next {}
  set index 0
  foreach group [split_group $loads $limit] {
    set name scan_enable_${level}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_output]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      [lindex $entry 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts "Scan enable level $level: $index $cell for [llength $loads] loads"
  set loads $next
}
foreach entry $loads {
  [lindex $entry 0] connect $enable_net
}
puts "Scan enable: [llength $enable_pins] pins, $removed old buffers removed, [llength $loads] buffers on the port"

global_connect
