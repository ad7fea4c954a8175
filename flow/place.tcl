source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_design scan

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# CLOCK GATES
# Where the setting asks for it, each clock gate goes to the centre of the
# flops and latches that its clock output reaches, so that the gated net stays
# short and the enable is timed from where the bank is. Legalization follows.
if {$::env(CLOCK_GATE_AT_BANK)} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] drives nothing"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      error "clock gate [$inst getName] reaches no flop"
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Clock gates placed at their banks: $moved"
}

# SCAN CHAINS
source [file join [file dirname [info script]] stitch.tcl]
foreach file $::env(EXTRA_SDC_FILES) {
  read_constraints $file
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Ports under case
# analysis are left out by buffer_ports, so those of HELD_PORT_BUFFERS get
# theirs by hand; scan_en has its tree.
buffer_ports -inputs -outputs
foreach port $::env(HELD_PORT_BUFFERS) {
  insert_buffer -net [get_nets $port] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Setup repair may take a port's buffer out for a faster path, and the port
# then meets logic directly, which sign-off fails (cpl_valid[0] once). The
# buffers on the ports' nets are kept. The clocks and scan_en have trees.
set port_buffers {}
foreach port [get_ports *] {
  if {[get_full_name $port] in [list $::env(CLOCK_PORT) $::env(REG_CLOCK_PORT) $::env(SCAN_ENABLE_PORT)]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "Port buffers kept: [llength $port_buffers]"
save_stage global

check_constrained
check_macros

# REPAIR AND LEGALIZATION
repair_design_rules placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
save_stage place

# Taps have no function, and the equivalence check reads the netlist.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVORS) 0]] $::env(RESULTS_DIR)/place.v

# ROUTABILITY
# A global route on the placed cells, kept out of the saved stage, gives
# the overflow that detailed routing will meet.
file delete -force $reports/place.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place.congestion.rpt

# REPORTS
source [file join [file dirname [info script]] report.tcl]
report_stage place
