source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# The ports of one signal, bit 0 first. A signal that matches no port, or a
# port that two signals claim, stops the run.
set assigned {}
proc signal_ports {signal} {
  global assigned
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
      error "port $name has a name that no rule reads"
    }
    if {$base eq $signal} {
      lappend bits [list [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port matches $signal"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $bits] {
    set name [lindex $entry 1]
    if {$name in $assigned} {
      error "port $name is named twice"
    }
    lappend names $name
  }
  lappend assigned {*}$names
  return $names
}

# Origin and pitch of a layer's tracks across its direction, in um.
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [um $origin] [um $step]]
}

proc on_track {name value origin track} {
  set tracks [expr {($value - $origin) / $track}]
  if {abs($tracks - round($tracks)) > 1e-6} {
    error [format "%s %.4f um is not on a track (origin %.3f, pitch %.3f um)" $name $value $origin $track]
  }
}

proc whole_tracks {name value track} {
  set tracks [expr {$value / $track}]
  if {abs($tracks - round($tracks)) > 1e-6} {
    error [format "%s %.4f um is not a whole number of %.3f um tracks" $name $value $track]
  }
}

# Pins lie inside the die with one side on its edge.
lassign $::env(PIN_SIZE) pin_width pin_depth
proc edge_pin {name layer edge position} {
  global die_height pin_width pin_depth
  switch $edge {
    north {
      set location [list $position [expr {$die_height - $pin_depth / 2.0}]]
      set size [list $pin_width $pin_depth]
    }
    south {
      set location [list $position [expr {$pin_depth / 2.0}]]
      set size [list $pin_width $pin_depth]
    }
    west {
      set location [list [expr {$pin_depth / 2.0}] $position]
      set size [list $pin_depth $pin_width]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# NORTH
# One pattern of 164 pins serves every link, so that the eight identical
# cores above see the same pins. Link k repeats link 0 shifted by the whole
# number of tracks nearest k W/8. W/8 is not a whole number of tracks, so
# the shift differs from k W/8 by at most half a track.
set north_layer $::env(NORTH_PIN_LAYER)
lassign [track_grid $north_layer] origin track
set pitch $::env(NORTH_PIN_PITCH)
set first $::env(NORTH_PIN_OFFSET)
whole_tracks NORTH_PIN_PITCH $pitch $track
on_track NORTH_PIN_OFFSET $first $origin $track

set pattern {}
foreach signal $::env(NORTH_PINS) {
  set ports($signal) [signal_ports $signal]
  set width [expr {[llength $ports($signal)] / 8}]
  if {$width * 8 != [llength $ports($signal)]} {
    error "$signal has [llength $ports($signal)] bits, which do not divide into eight links"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pattern [list $signal $width $bit [llength $pattern]]
  }
}
set eighth [expr {$die_width / 8.0}]
set span [expr {([llength $pattern] - 1) * $pitch}]
puts [format "North pattern: %d pins at %.3f um, %.3f to %.3f um in an eighth of %.5f um" \
  [llength $pattern] $pitch $first [expr {$first + $span}] $eighth]

for {set link 0} {$link < 8} {incr link} {
  set shift [expr {round($link * $eighth / $track) * $track}]
  puts [format "  link %d: shift %8.3f um, k W/8 %9.5f um, off by %+.5f um" \
    $link $shift [expr {$link * $eighth}] [expr {$shift - $link * $eighth}]]
  foreach entry $pattern {
    lassign $entry signal width bit position
    set x [expr {$first + $shift + $position * $pitch}]
    edge_pin [lindex $ports($signal) [expr {$link * $width + $bit}]] $north_layer north $x
  }
}

# SOUTH
# Channels AR, R, AW, W and B from the west, each with its valid and ready
# ahead of its fields.
set south_layer $::env(SOUTH_PIN_LAYER)
lassign [track_grid $south_layer] origin track
set pitch $::env(SOUTH_PIN_PITCH)
set first $::env(SOUTH_PIN_OFFSET)
whole_tracks SOUTH_PIN_PITCH $pitch $track
on_track SOUTH_PIN_OFFSET $first $origin $track

set south {}
foreach signal $::env(SOUTH_PINS) {
  lappend south {*}[signal_ports $signal]
}
puts [format "South: %d pins at %.3f um, %.3f to %.3f um" [llength $south] $pitch $first \
  [expr {$first + ([llength $south] - 1) * $pitch}]]
for {set position 0} {$position < [llength $south]} {incr position} {
  edge_pin [lindex $south $position] $south_layer south [expr {$first + $position * $pitch}]
}

# WEST
# core_clk takes the track nearest the middle of the edge, where the clock
# tree starts, and the other pins stand south and north of it in list order.
set west_layer $::env(WEST_PIN_LAYER)
lassign [track_grid $west_layer] origin track
set pitch $::env(WEST_PIN_PITCH)
whole_tracks WEST_PIN_PITCH $pitch $track

set west {}
foreach signal $::env(WEST_PINS) {
  lappend west {*}[signal_ports $signal]
}
set clock_index [lsearch -exact $west $::env(CLOCK_PORT)]
if {$clock_index < 0} {
  error "$::env(CLOCK_PORT) is not among the west pins"
}
set clock_y [expr {$origin + round(($die_height / 2.0 - $origin) / $track) * $track}]
set first [expr {$clock_y - $clock_index * $pitch}]
puts [format "West: %d pins at %.3f um, %.3f to %.3f um, %s at %.3f um" [llength $west] $pitch $first \
  [expr {$first + ([llength $west] - 1) * $pitch}] $::env(CLOCK_PORT) $clock_y]
for {set position 0} {$position < [llength $west]} {incr position} {
  edge_pin [lindex $west $position] $west_layer west [expr {$first + $position * $pitch}]
}

set left_over {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $assigned && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend left_over [$bterm getName]
  }
}
if {[llength $left_over] > 0} {
  error "ports that no rule places: $left_over"
}

save_stage pins
