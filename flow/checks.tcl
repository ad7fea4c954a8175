# A spare flop has its clock on its island's TIELO, so the timer counts it
# as an unclocked register. Those, and only those, are accepted.
proc check_constrained {} {
  with_output_to_variable text {set clean [check_setup -unconstrained_endpoints -no_clock -verbose]}
  puts -nonewline $text
  if {$clean} {
    return
  }
  set block [ord::get_db_block]
  set section ""
  set spares 0
  set faults 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match { *} $line]} {
      set section [expr {[string match {*unclocked register*} $line] ? "unclocked" : "other"}]
      if {$section eq "other"} {
        incr faults
      }
      continue
    }
    if {$section ne "unclocked" || ![regexp {^\s*(spare_[0-9]+_sdfh\S*)/CLK$} $line -> name]} {
      incr faults
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          lappend drivers [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $drivers] != 1 || ![string match spare_*_tielo [lindex $drivers 0]]} {
      puts "Spare flop $name has its clock on no island tie ([expr {$net eq "NULL" ? "no net" : [$net getName]}]: $drivers)"
      incr faults
      continue
    }
    incr spares
  }
  if {$faults > 0} {
    error "unconstrained timing ends or unclocked registers (see check_setup above)"
  }
  puts "Unclocked registers: $spares spare flops, each with its clock on its island's tie"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "Illegal macro: $fault"
    }
    error "[llength $faults] macro faults"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] legal"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    foreach pin [lrange $open 0 19] {
      puts "Unconnected supply pin: $pin"
    }
    error "[llength $open] supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
