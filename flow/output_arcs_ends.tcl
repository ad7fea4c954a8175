# COST OF THE OUTPUT-TO-OUTPUT ARCS INSIDE THE BLOCK
# Every end's worst setup and hold slack in functional mode, with the kit's
# output-to-output arcs (flow/output_arcs.tcl) and without them: how many ends
# they touch, by how much at most, and the least slack of a touched end.
set output_arcs {
  FAx1_ASAP7_75t_* CON SN
  HAxp5_ASAP7_75t_* CON SN
}

proc end_slacks {delay} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
  }
  return $slacks
}

set with_setup [end_slacks max]
set with_hold [end_slacks min]
foreach {pattern from to} $output_arcs {
  set cells [get_lib_cells -quiet */$pattern]
  if {![llength $cells]} {
    error "no library cell matches $pattern"
  }
  set_disable_timing -from $from -to $to $cells
}
set without_setup [end_slacks max]
set without_hold [end_slacks min]

set handle [open $::env(HANDOFF_FILE) w]
puts $handle "corner [string tolower $::env(HANDOFF_CORNER)], functional mode, slacks in ps"
foreach {check with without} [list setup $with_setup $without_setup hold $with_hold $without_hold] {
  set touched 0
  set most 0.0
  set most_at -
  set least ""
  set least_at -
  set all ""
  dict for {end slack} $with {
    if {$all eq "" || $slack < $all} {
      set all $slack
    }
    if {![dict exists $without $end]} {
      error "$end: $check is timed only with the arcs"
    }
    set cost [expr {[dict get $without $end] - $slack}]
    if {$cost < -0.001} {
      error "$end: $check slack rises with the arcs"
    }
    if {$cost > 0.5} {
      incr touched
      if {$cost > $most} {
        set most $cost
        set most_at $end
      }
      if {$least eq "" || $slack < $least} {
        set least $slack
        set least_at $end
      }
    }
  }
  if {$least eq ""} {
    set least_text "none"
  } else {
    set least_text "[format %.1f $least] at $least_at"
  }
  puts $handle "$check: [dict size $with] ends; $touched lose more than 0.5 ps to the arcs; most [format %.1f $most] at $most_at;\
    least slack of those $least_text; least slack of every end [format %.1f $all]"
}
close $handle
