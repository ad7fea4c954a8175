set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nets_state {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set nets_before [nets_state]

# FREE SPARES
# Each unused spare by kind, from the record of the spare stage. A spare in
# use has an input off its island's ties.
set spare_file [open $::env(SPARE_RECORD)]
gets $spare_file
set free [dict create]
set islands [dict create]
while {[gets $spare_file line] >= 0} {
  lassign [split $line \t] island region name master
  if {![dict exists $free $name]} {
    dict set free $name $master
    dict lappend islands $island $name
  }
}
close $spare_file
dict for {name master} $free {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_* [[$iterm getNet] getName]]} {
      dict unset free $name
      break
    }
  }
}

# The nearest free spare of a kind (INV) or of one size (INVx2) to a point.
proc take_spare {kind x y} {
  global free block
  set best ""
  dict for {name master} $free {
    if {![string match ${kind}x* $master] && ![string match ${kind}_* $master]} {
      continue
    }
    lassign [centre [$block findInst $name]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind is left"
  }
  dict unset free [lindex $best 0]
  return [lindex $best 0]
}

# The centre of an island's cells, by the island's number in the record.
proc island_centre {island} {
  global islands block
  if {![dict exists $islands $island]} {
    error "the spare record has no island $island"
  }
  set xs {}
  set ys {}
  foreach name [dict get $islands $island] {
    lassign [centre [$block findInst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# NETS
# An edit names a net by name, or by a pin on it as INSTANCE/PIN. A label of
# an earlier cell edit stands for the spare that it took.
set labels [dict create]
proc find_inst {text} {
  global block labels
  if {[dict exists $labels $text]} {
    set text [dict get $labels $text]
  }
  set inst [$block findInst $text]
  if {$inst eq "NULL"} {
    error "no instance $text"
  }
  return $inst
}

proc find_iterm {text} {
  global block labels
  set slash [string last / $text]
  set inst_name [string range $text 0 [expr {$slash - 1}]]
  if {[dict exists $labels $inst_name]} {
    set inst_name [dict get $labels $inst_name]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $text"
  }
  return $iterm
}

proc find_net {text} {
  global block
  set net [$block findNet $text]
  if {$net ne "NULL"} {
    return $net
  }
  if {[string first / $text] > 0} {
    set net [[find_iterm $text] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $text"
}

# The centre of the pins that a cell will join, by their cells.
proc pins_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare and its island's ties are don't-touch against repair. A spare
# that is put to work is freed, and the ties keep the flag.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$held} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $old setDoNotTouch 1
  }
}

# CLOCK LEAVES AND SCAN ENABLE
# A leaf is a net of the tree that clocks flops, with no clock gate between
# it and the clock port. The scan enable nets are those that reach a flop's
# SE pin.
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A clock gate has a CLK pin too. A net that clocks only gates is not a
# leaf, because a flop on it would sit a stage early and spend skew and
# hold.
proc counted_load {iterm pin_name} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne $pin_name || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {$pin_name ne "CLK" || ![string match ICG* [[$inst getMaster] getName]]}]
}

proc nets_reaching {pin_name wanted_root} {
  global block
  set found {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[counted_load $iterm $pin_name]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      continue
    }
    if {$wanted_root ne "" && [ungated_root $net] ne $wanted_root} {
      continue
    }
    lappend found [list $net {*}[centre $driver]]
  }
  return $found
}

proc nearest {entries x y} {
  set best ""
  foreach entry $entries {
    lassign $entry item ex ey
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $item $distance]
    }
  }
  return $best
}

# SCAN CHAINS
set chain_file [open $::env(METAL_CHAINS)]
set chain_header [gets $chain_file]
set chain_rows {}
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chain_file

proc chain_inst {name} {
  global block
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# EDITS
set added_nets {}
set used {}
set moved_pins {}
set file [open $::env(METAL_EDITS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      lappend added_nets [lindex $words 1]
      puts $log "  net      [lindex $words 1]"
    }
    cell {
      # The spare nearest the centre of the pins that it joins, or to the
      # cell named by near=.
      lassign $words - label kind
      set pins [dict create]
      set near ""
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin net_text
        if {$pin eq "near"} {
          set near [find_inst $net_text]
          continue
        }
        dict set pins $pin [find_net $net_text]
      }
      set place [pins_centre [dict values $pins]]
      if {$near ne ""} {
        set place [centre $near]
      }
      if {$place eq ""} {
        error "line $number: cell $label joins no net with a pin"
      }
      set name [take_spare $kind {*}$place]
      set inst [$block findInst $name]
      dict for {pin net} $pins {
        connect_pin $inst $pin $net
      }
      dict set labels $label $name
      lappend used [concat $name [dict keys $pins]]
      lassign [centre $inst] x y
      puts $log [format "  cell     %-24s %-8s spare %-20s %-22s at %8.3f %7.3f um, %5.1f um from its pins" \
        $label $kind $name [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]]]
    }
    move {
      lassign $words - pin_text net_text
      set iterm [find_iterm $pin_text]
      set old [$iterm getNet]
      set net [find_net $net_text]
      connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
      lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts $log "  move     $pin_text from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
    }
    flop {
      # A spare flop: its clock from the nearest ungated leaf of the clock,
      # its scan enable from the nearest scan enable net, and its scan
      # input spliced into the nearest chain after a flop of the same
      # clock. The flop is the free one nearest the cell named by near=, the
      # island named by island=, or else the pins that it joins. A D pin
      # that is not named stays on its tie.
      lassign $words - label clock
      set pins [dict create]
      set place ""
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin net_text
        switch $pin {
          near {
            set place [centre [find_inst $net_text]]
          }
          island {
            set place [island_centre $net_text]
          }
          default {
            dict set pins $pin [find_net $net_text]
          }
        }
      }
      set leaves [nets_reaching CLK $clock]
      if {[llength $leaves] == 0} {
        error "line $number: no ungated leaf of $clock"
      }
      if {$place eq ""} {
        set place [pins_centre [dict values $pins]]
      }
      if {$place eq ""} {
        set best ""
        dict for {name master} $free {
          if {[string match SDFH* $master]} {
            lassign [centre [$block findInst $name]] sx sy
            set leaf [nearest $leaves $sx $sy]
            if {$best eq "" || [lindex $leaf 1] < [lindex $best 1]} {
              set best [list [list $sx $sy] [lindex $leaf 1]]
            }
          }
        }
        set place [lindex $best 0]
      }
      set name [take_spare SDFH {*}$place]
      set inst [$block findInst $name]
      lassign [centre $inst] x y
      set leaf [lindex [nearest $leaves $x $y] 0]
      connect_pin $inst CLK $leaf
      set enable [lindex [nearest [nets_reaching SE ""] $x $y] 0]
      connect_pin $inst SE $enable
      dict for {pin net} $pins {
        connect_pin $inst $pin $net
      }

      # The chain: the nearest flop of the clock whose successor is a flop.
      set best ""
      for {set index 0} {$index < [llength $chain_rows] - 1} {incr index} {
        lassign [lindex $chain_rows $index] chain position member kind member_clock
        lassign [lindex $chain_rows [expr {$index + 1}]] next_chain - next_member next_kind
        if {$kind ne "flop" || $member_clock ne $clock || $next_chain ne $chain || $next_kind ne "flop"} {
          continue
        }
        set member_inst [chain_inst $member]
        lassign [centre $member_inst] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $index $distance $member_inst $next_member]
        }
      }
      if {$best eq ""} {
        error "line $number: no chain holds two flops of $clock in a row"
      }
      lassign $best index distance member_inst next_member
      set next_inst [chain_inst $next_member]
      set scan_net [[$member_inst findITerm QN] getNet]
      if {[[$next_inst findITerm SI] getNet] ne $scan_net} {
        error "line $number: [$next_inst getName]/SI is not on [$member_inst getName]/QN as the chain record says"
      }

      # The next flop reads the output net that the edit names for logic,
      # whose other loads keep the spare as their driver. Only a flop whose
      # QN is not named gets a chain net of its own.
      connect_pin $inst SI $scan_net
      if {[dict exists $pins QN]} {
        set out_net [dict get $pins QN]
      } else {
        set out_net [odb::dbNet_create $block ${label}_scan_out]
        lappend added_nets [$out_net getName]
        connect_pin $inst QN $out_net
      }
      connect_pin $next_inst SI $out_net
      lassign [lindex $chain_rows $index] chain
      set chain_rows [linsert $chain_rows [expr {$index + 1}] [list $chain 0 $name flop $clock]]
      dict set labels $label $name
      lappend used [concat $name CLK SE SI QN [dict keys [dict remove $pins QN]]]
      puts $log [format "  flop     %-24s %-8s spare %-20s at %8.3f %7.3f um, clock %s, scan enable %s, after %s on chain %s, output %s" \
        $label $clock $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$leaf getName] [$enable getName] \
        [$member_inst getName] $chain [$out_net getName]]
    }
    default {
      error "line $number: cannot read \"$line\""
    }
  }
}
close $file

# CHAIN RECORD
# Positions are counted again along every chain.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file $chain_header
set counts [dict create]
foreach row $chain_rows {
  lassign $row chain position member kind member_clock
  if {$kind eq "flop"} {
    dict incr counts $chain
    set position [dict get $counts $chain]
  }
  puts $chain_file [join [list $chain $position $member $kind $member_clock] \t]
}
close $chain_file

set used_file [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach entry $used {
  puts $used_file $entry
}
close $used_file

# EDITED NETS
# Before anything is routed, every net whose pins changed and every added
# net has exactly one driver, a cell output or an input port, and a load.
set nets_after [nets_state]
set faults {}
set edited 0
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  incr edited
  set net [$block findNet $name]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      INPUT {
        incr loads
      }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT {
        lappend drivers "port [$bterm getName]"
      }
      OUTPUT {
        incr loads
      }
    }
  }
  if {[llength $drivers] == 0} {
    lappend faults "net $name has no driver"
  } elseif {[llength $drivers] > 1} {
    lappend faults "net $name has [llength $drivers] drivers ([join $drivers {, }])"
  }
  if {$loads == 0} {
    lappend faults "net $name has no load"
  }
}
if {[llength $faults] > 0} {
  puts $log "  [llength $faults] faults on the $edited edited nets"
  foreach fault $faults {
    puts $log "  fault    $fault"
  }
  flush $log
  error "after the edits, [join $faults {; }]"
}
puts $log "$edited edited nets, each with one driver and a load"
