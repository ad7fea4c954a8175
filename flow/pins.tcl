source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Ports whose names start with one of the prefixes, and that no earlier
# edge has taken. A prefix that matches nothing stops the run.
set assigned {}
proc ports_named {prefixes} {
  global assigned
  set names {}
  foreach prefix $prefixes {
    set matched 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $prefix $name] || [string match "$prefix\\\[*" $name]} {
        set matched 1
        if {$name ni $assigned} {
          lappend names $name
        }
      }
    }
    if {!$matched} {
      error "no port matches $prefix"
    }
  }
  lappend assigned {*}$names
  return $names
}

# NORTH
# Link k takes its own eighth of the edge, link 0 at the west: the work
# item bits 128k+127..128k, the completion bits 32k+31..32k and the
# link's valid and ready.
set eighth [expr {$die_width / 8.0}]
set north_names [ports_named $::env(NORTH_PINS)]
for {set link 0} {$link < 8} {incr link} {
  set names {}
  foreach name $north_names {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      error "north port $name has no bit index"
    }
    switch -glob $bus {
      *_data {
        set width [expr {$bus eq "work_data" ? 128 : 32}]
        set owner [expr {$bit / $width}]
      }
      default {
        set owner $bit
      }
    }
    if {$owner == $link} {
      lappend names $name
    }
  }
  set low [expr {$link * $eighth + 1.0}]
  set high [expr {($link + 1) * $eighth - 1.0}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $low $high]
}

# SOUTH
set south_names [ports_named $::env(SOUTH_PINS)]
set_io_pin_constraint -pin_names $south_names \
  -region [format "bottom:%.3f-%.3f" [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}]]

# WEST
# core_clk enters at the middle of the west edge, where the trunk starts.
set clock_names [ports_named core_clk]
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names $clock_names \
  -region [format "left:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
set west_names [ports_named $::env(WEST_PINS)]
set_io_pin_constraint -pin_names $west_names -region left:*

set left_over {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $assigned && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend left_over [$bterm getName]
  }
}
if {[llength $left_over] > 0} {
  error "ports with no edge: $left_over"
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2.0

save_stage pins
