set ::clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

file copy -force $::env(METAL_START) $::env(RESULTS_DIR)/start.odb
load_design start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set log [open $reports/metal_edit.rpt w]
puts $log "Metal-only change [file tail $::env(METAL_EDITS)] on $::env(METAL_START)"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cells_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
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

set cells_before [cells_state]
set nets_before [nets_state]
global_route -start_incremental

# FREE SPARES
# Each unused spare by kind, from the record of the spare stage. A spare in
# use has an input off its island's ties.
set spare_file [open $::env(SPARE_RECORD)]
gets $spare_file
set free [dict create]
while {[gets $spare_file line] >= 0} {
  lassign [split $line \t] island region name master
  if {![dict exists $free $name]} {
    dict set free $name $master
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

proc nets_reaching {pin_name wanted_root} {
  global block
  set found {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq $pin_name && ![string match spare_* [[$iterm getInst] getName]]} {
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
        $label $kind $name [[$inst getMaster] getName] [um $x] [um $y] \
        [um [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]]]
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
      # input and output spliced into the nearest chain after a flop of the
      # same clock. A D pin that is not named stays on its tie.
      lassign $words - label clock
      set pins [dict create]
      foreach pair [lrange $words 3 end] {
        lassign [split $pair =] pin net_text
        dict set pins $pin [find_net $net_text]
      }
      set leaves [nets_reaching CLK $clock]
      if {[llength $leaves] == 0} {
        error "line $number: no ungated leaf of $clock"
      }
      set place [pins_centre [dict values $pins]]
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
        set member_inst [$block findInst [string map {\\ {}} $member]]
        if {$member_inst eq "NULL"} {
          set member_inst [$block findInst $member]
        }
        lassign [centre $member_inst] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $index $distance $member_inst $next_member]
        }
      }
      lassign $best index distance member_inst next_member
      set next_inst [$block findInst [string map {\\ {}} $next_member]]
      if {$next_inst eq "NULL"} {
        set next_inst [$block findInst $next_member]
      }
      set scan_net [[$member_inst findITerm QN] getNet]
      if {[[$next_inst findITerm SI] getNet] ne $scan_net} {
        error "line $number: [$next_inst getName]/SI is not on [$member_inst getName]/QN as the chain record says"
      }
      set out_net [odb::dbNet_create $block ${label}_scan_out]
      lappend added_nets [$out_net getName]
      connect_pin $inst SI $scan_net
      connect_pin $inst QN $out_net
      connect_pin $next_inst SI $out_net
      lassign [lindex $chain_rows $index] chain
      set chain_rows [linsert $chain_rows [expr {$index + 1}] [list $chain 0 $name flop $clock]]
      dict set labels $label $name
      lappend used [concat $name CLK SE SI QN [dict keys $pins]]
      puts $log [format "  flop     %-24s %-8s spare %-20s at %8.3f %7.3f um, clock %s, scan enable %s, after %s on chain %s" \
        $label $clock $name [um $x] [um $y] [$leaf getName] [$enable getName] [$member_inst getName] $chain]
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

# ROUTING
# No cell is added, removed, moved or resized, and the fillers stay. The
# wires of every net whose pins changed are taken off and laid again.
set nets_after [nets_state]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_edit.congestion.rpt
detailed_route -output_drc $reports/metal_edit.drc.rpt -verbose 1

set cells_after [cells_state]
if {$cells_after ne $cells_before} {
  set changed 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      puts "Cell changed: $name $state"
      incr changed
    }
  }
  error "the change touched [expr {max($changed, 1)}] cells, and a metal-only change may touch none"
}
puts $log "[llength $used] spares used, [llength $added_nets] nets added, [llength $rerouted] nets routed again, 0 cells changed"
foreach name [lsort $rerouted] {
  puts $log "  routed   $name"
}
close $log

# FINAL DATABASE
check_placement -verbose
save_stage final
write_verilog -remove_cells [concat [list TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]] $::env(FILL_CELLS)] \
  $::env(RESULTS_DIR)/final.v

# EXTRACTION AND TIMING
# A miss that the change causes stops the stage: it is mended with spares in
# the edit list, since a metal-only change adds no cell.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}
read_mode_constraints
report_stage final extracted
write_clock_arrivals $reports/final.clock.tsv

# SLACK AT THE MOVED PINS
set slack_file [open $reports/metal_slack.rpt w]
puts $slack_file [format "%-48s %10s %10s" "moved pin" "setup ps" "hold ps"]
foreach name $moved_pins {
  set pin [get_pins [string map {\\ {}} $name]]
  puts $slack_file [format "%-48s %10.1f %10.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $slack_file

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  error [format "the change leaves setup at %.1f ps and hold at %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
