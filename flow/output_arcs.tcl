# OUTPUT-TO-OUTPUT ARCS
# The kit's full and half adders (FAx1 and HAxp5, in every flavour) time their
# SN output also from their own CON output, since the sum stage is driven by
# the carry. Flat timing follows those arcs, but the timing model's writer
# leaves them out, so a port whose worst path runs through CON and then SN
# reads better in the model than in flat timing. This session gives, for
# every port and for setup and hold at a rise and a fall, the worst slack
# with the arcs and without them, in the model's own constraints;
# scripts/model_arcs.py adds the difference to the model's arcs.
set output_arcs {
  FAx1_ASAP7_75t_* CON SN
  HAxp5_ASAP7_75t_* CON SN
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# The worst check through a port for one delay and one edge at the port, as
# its slack, its clock and its kind, or nothing where no check is timed.
proc worst_check {port delay edge} {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set worst ""
  foreach end [find_timing_paths $through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set kind clock
  if {[$worst is_path_delay]} {
    set kind path_delay
  } elseif {$direction eq "input" && [$worst is_output_delay]} {
    set kind through
  }
  set clock -
  if {[$worst target_clk] ne "NULL"} {
    set clock [get_name [$worst target_clk]]
  }
  return [list [$worst slack] $clock $kind]
}

# Every port but the clocks' own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] < 0} {
    lappend ports [list $name $port]
  }
}
set ports [lsort -index 0 $ports]

proc measure {ports} {
  set figures [dict create]
  foreach item $ports {
    lassign $item name port
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        dict set figures $name $check $edge [worst_check $port $delay $edge]
      }
    }
  }
  return $figures
}

set with [measure $ports]
set disabled 0
foreach {pattern from to} $output_arcs {
  set cells [get_lib_cells -quiet */$pattern]
  if {![llength $cells]} {
    error "no library cell matches $pattern"
  }
  set_disable_timing -from $from -to $to $cells
  incr disabled [llength $cells]
}
set without [measure $ports]

set handle [open $::env(HANDOFF_FILE) w]
puts $handle [join {port direction check edge clock kind slack_with slack_without} \t]
foreach item $ports {
  lassign $item name port
  set direction [get_property $port direction]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set a [dict get $with $name $check $edge]
      set b [dict get $without $name $check $edge]
      if {![llength $a] && ![llength $b]} {
        continue
      }
      if {![llength $a] || ![llength $b]} {
        error "$name: $check for a $edge is timed only [expr {[llength $a] ? {with} : {without}}] the arcs"
      }
      lassign $a slack clock kind
      lassign $b slack_b clock_b kind_b
      if {$clock ne $clock_b || $kind ne $kind_b} {
        error "$name: $check for a $edge ends at $clock ($kind) with the arcs and at $clock_b ($kind_b) without"
      }
      puts $handle [join [list $name $direction $check $edge $clock $kind [ps $slack] [ps $slack_b]] \t]
    }
  }
}
close $handle
puts "output-to-output arcs disabled on $disabled library cells; [llength $ports] ports"
