set ::clock_tree_built 1
set corners {slow fast}
set flow [file join [file dirname [file normalize [info script]]] .. .. flow]
source $flow/setup.tcl
source $flow/checks.tcl
source $flow/report.tcl

# START
# The released database is copied in, so that the flow's stages find it by name.
file copy -force $::env(ECO_START) $::env(RESULTS_DIR)/start.odb
load_design start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set log [open $reports/eco_edit.rpt w]
puts $log "Fetch-stop ECO on the released database $::env(ECO_START)"

# Each cell's master and place, and each net's pins, before the change.
proc layout_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# FILL
# The fill goes, so that the new gates find free sites; the final stage fills
# again, and only the fillers where new gates stand change.
remove_fillers
lassign [layout_state] cells_before nets_before
global_route -start_incremental

# REGISTERS
# Registers keep their synthesis names with a suffix for their kind, so they
# are found by the name before the '$', without the escapes of its brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set dollar [string first {$} $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $::registers $name]} {
    error "register $name is not in the database"
  }
  return [dict get $::registers $name]
}

# The scan flops have QN only, so every register is read inverted.
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return [$net getName]
}

# GATES
# Each new gate is placed at the middle of the cells that drive it, and the
# legalizer then moves it to the nearest free site.
set added_cells {}
set added_nets {}
proc gate {name master pins} {
  global block added_cells added_nets
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  if {$lib_master eq "NULL"} {
    error "no cell ${master}_ASAP7_75t_R"
  }
  set inst [odb::dbInst_create $block $lib_master fetch_stop_cell_$name]
  set xs {}
  set ys {}
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend added_nets $net_name
    }
    [$inst findITerm $pin] connect $net
    if {$pin ne "Y"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set location [[$iterm getInst] getLocation]
          lappend xs [lindex $location 0]
          lappend ys [lindex $location 1]
        }
      }
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
  lappend added_cells "[$inst getName] ${master}_ASAP7_75t_R"
}

# DISABLE OF THE FETCH'S SESSION
# The session's disable pulse is picked by the two low session bits in four
# groups, then by the two high bits. Each level works on inverted values: a
# group is low when its decoded session has the pulse.
for {set bit 0} {$bit < 4} {incr bit} {
  set session_n($bit) [inverted_output u_ring_fetcher.record_session\[$bit\]]
  gate session_inv_$bit INVx1 [list A $session_n($bit) Y fetch_stop_session_$bit]
  set session($bit) fetch_stop_session_$bit
}
foreach {level low high} {low 0 1 high 2 3} {
  for {set value 0} {$value < 4} {incr value} {
    set a [expr {$value & 1 ? $session($low) : $session_n($low)}]
    set b [expr {$value & 2 ? $session($high) : $session_n($high)}]
    gate ${level}_decode_$value NAND2x1 [list A $a B $b Y fetch_stop_${level}_not_$value]
  }
}
for {set group 0} {$group < 4} {incr group} {
  set pins {}
  foreach value {0 1 2} pin {A B C} {
    set pulse_n [inverted_output u_register_file.disable_pulse\[[expr {4 * $group + $value}]\]]
    lappend pins ${pin}1 fetch_stop_low_not_$value ${pin}2 $pulse_n
  }
  gate group_first_$group OA222x2 [concat $pins [list Y fetch_stop_group_first_$group]]
  set pulse_n [inverted_output u_register_file.disable_pulse\[[expr {4 * $group + 3}]\]]
  gate group_$group OA21x2 [list A1 fetch_stop_low_not_3 A2 $pulse_n B fetch_stop_group_first_$group \
    Y fetch_stop_group_not_$group]
}
set pins {}
foreach value {0 1 2} pin {A B C} {
  lappend pins ${pin}1 fetch_stop_high_not_$value ${pin}2 fetch_stop_group_not_$value
}
gate pulse_first OA222x2 [concat $pins [list Y fetch_stop_pulse_first]]
gate pulse OA21x2 {A1 fetch_stop_high_not_3 A2 fetch_stop_group_not_3 B fetch_stop_pulse_first Y fetch_stop_pulse_not}
gate pulse_inv INVx1 {A fetch_stop_pulse_not Y fetch_stop_pulse}

# READ ERROR OF THE FETCH'S SESSION
# A beat at the head of the read buffer that is not discarded is in error when
# its response is not OKAY or its ID is not the block's.
for {set bit 0} {$bit < 4} {incr bit} {
  gate id_differs_$bit XOR2x1 [list A [inverted_output u_ring_fetcher.head_id\[$bit\]] \
    B [inverted_output u_register_file.axi_id\[$bit\]] Y fetch_stop_id_differs_$bit]
  gate same_session_$bit XNOR2x1 [list A [inverted_output u_ring_fetcher.current_session\[$bit\]] \
    B $session_n($bit) Y fetch_stop_same_session_$bit]
}
gate response_bad NAND2x1 [list A [inverted_output u_ring_fetcher.head_resp\[0\]] \
  B [inverted_output u_ring_fetcher.head_resp\[1\]] Y fetch_stop_response_bad]
gate beat_error OR5x1 {A fetch_stop_response_bad B fetch_stop_id_differs_0 C fetch_stop_id_differs_1
  D fetch_stop_id_differs_2 E fetch_stop_id_differs_3 Y fetch_stop_beat_error}
gate head_valid_inv INVx1 [list A [inverted_output u_ring_fetcher.head_valid] Y fetch_stop_head_valid]
gate same_session AND4x1 {A fetch_stop_same_session_0 B fetch_stop_same_session_1 C fetch_stop_same_session_2
  D fetch_stop_same_session_3 Y fetch_stop_same_session}
gate error AND4x1 [list A fetch_stop_head_valid B [inverted_output u_ring_fetcher.current_discard] \
  C fetch_stop_beat_error D fetch_stop_same_session Y fetch_stop_error]

# STOP
# The fetch's active flag is cleared in the cycle after its session's disable
# pulse or read error.
set active [register u_ring_fetcher.record_active]
set active_input [$active findITerm D]
set next_active [[$active_input getNet] getName]
gate active_inv INVx1 [list A [inverted_output u_ring_fetcher.record_active] Y fetch_stop_active]
gate stop OAI21x1 {A1 fetch_stop_pulse A2 fetch_stop_error B fetch_stop_active Y fetch_stop_stop_not}
$active_input disconnect
gate next_active AND2x2 [list A $next_active B fetch_stop_stop_not Y fetch_stop_next_active]
$active_input connect [$block findNet fetch_stop_next_active]
puts $log "record_active: D taken from $next_active to fetch_stop_next_active"

# PLACEMENT
# Only the new gates move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match fetch_stop_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net whose pins changed are taken off, so that the router
# lays them anew.
lassign [layout_state] cells_after nets_after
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
global_route -end_incremental -congestion_report_file $reports/eco_edit.congestion.rpt
detailed_route -output_drc $reports/eco_edit.drc.rpt -verbose 1

# LOG
set moved {}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $state} {
    lappend moved "$name [dict get $cells_before $name] -> $state"
  }
}
puts $log "[llength $added_cells] cells added, [llength $moved] moved or resized, 0 removed"
foreach entry [lsort $added_cells] {
  set inst [$block findInst [lindex $entry 0]]
  puts $log [format "  added    %-36s %-22s at %.3f %.3f um" {*}$entry \
    {*}[lmap value [$inst getLocation] {um $value}]]
}
foreach entry $moved {
  puts $log "  moved    $entry"
}
puts $log "[llength $added_nets] nets added, [llength $rerouted] nets routed again"
foreach name [lsort $rerouted] {
  puts $log "  routed   $name"
}
close $log

save_stage route
report_stage route global_routing
