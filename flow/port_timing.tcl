proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# The clock at its own pin, from the clock path of a check that it captures.
# Setup captures on the early arrival and hold on the late one.
proc clock_at_pin {clock side} {
  set delay [dict get {early max late min} $side]
  set ends [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no check captures on $clock"
  }
  set start [[[lindex $ends 0] target_clk_path] start_path]
  if {[get_full_name [$start pin]] ne [get_full_name [get_ports $clock]]} {
    error "the $clock tree does not start at its port"
  }
  return [$start arrival]
}

# The worst check through one port for one delay and one edge at the port.
proc worst_end {port delay edge} {
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set worst ""
  foreach end [find_timing_paths $through $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# COLUMNS
# For setup and hold, and for a rise and a fall at the port: the flat slack,
# the clock reconvergence credit in it, the time of the clock at the block's
# pin, the data time at the port and the slew there, and the clock pin's slew.
# At an input, the clock time is the capturing edge with its uncertainty and
# the data time is the arrival. At an output, the clock time is the launching
# edge and the data time is the required time without the credit.
set checks {setup max hold min}
set edges {rise fall}
set header {port direction clock load}
foreach {check delay} $checks {
  foreach edge $edges {
    foreach column {slack crpr clock data slew clock_slew} {
      lappend header ${check}_${edge}_$column
    }
  }
}

set ports {}
foreach pattern $::env(HANDOFF_PORTS) {
  lappend ports {*}[get_ports $pattern]
}
if {![llength $ports]} {
  error "no port matches $::env(HANDOFF_PORTS)"
}

set handle [open $::env(HANDOFF_FILE) w]
puts $handle [join $header \t]
set pin_arrivals [dict create]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
  set direction [get_property $port direction]
  set load 0
  if {$direction eq "output"} {
    set farads [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    set load [format %.3f [expr {$farads * 1e15}]]
  }
  set clock -
  set row {}
  foreach {check delay} $checks {
    foreach edge $edges {
      set end [worst_end $port $delay $edge]
      if {$end eq ""} {
        lappend row - - - - - -
        continue
      }
      if {![$end is_check] && ![$end is_gated_clock] && ![$end is_output_delay]} {
        error "[get_full_name $port]: its $check path ends neither at a check nor at an output delay"
      }
      if {$direction eq "input" && [$end is_output_delay]} {
        error "[get_full_name $port]: passes through to an output, which the check does not model"
      }
      if {[$end is_path_delay]} {
        error "[get_full_name $port]: timed by a path delay exception, not by its clock"
      }

      set clock [get_name [$end target_clk]]
      set slack [$end slack]
      set crpr [$end check_crpr]
      set required [$end data_required_time]
      if {$direction eq "input"} {
        # The capturing edge at the clock pin follows from the check: its
        # required time less the library margin, the credit and the tree.
        set start [[[$end target_clk_path] start_path] arrival]
        set tree [expr {[$end target_clk_delay] - $start}]
        if {$check eq "setup"} {
          set at_pin [expr {$required + [$end margin] - $crpr - $tree}]
        } else {
          set at_pin [expr {$required - [$end margin] - $crpr - $tree}]
        }
        set data [[[$end path] start_path] arrival]
        set slew [format %.3f [get_property $port slew_${delay}_$edge]]
      } else {
        set side [expr {$check eq "setup" ? "late" : "early"}]
        if {![dict exists $pin_arrivals $clock $side]} {
          dict set pin_arrivals $clock $side [clock_at_pin $clock $side]
        }
        set launch [$end target_clk_time]
        if {$check eq "setup"} {
          set launch [expr {$launch - [get_property [get_clocks $clock] period] * 1e-12}]
        }
        set at_pin [expr {$launch + [dict get $pin_arrivals $clock $side]}]
        set data [expr {$required - $crpr}]
        set slew -
      }
      set clock_slew [format %.3f [get_property [get_ports $clock] slew_${delay}_rise]]
      lappend row [ps $slack] [ps [expr {abs($crpr)}]] [ps $at_pin] [ps $data] $slew $clock_slew
    }
  }
  puts $handle [join [list [get_full_name $port] $direction $clock $load {*}$row] \t]
}
close $handle
