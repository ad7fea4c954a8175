package require json

set reports $::env(IDLE_REPORTS)

# LIBRARIES AND DESIGN
foreach lib $::env(IDLE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(IDLE_NETLIST)
link_design vfe
read_spef $::env(IDLE_SPEF)

# CONSTRAINTS
foreach sdc $::env(IDLE_SDC) {
  read_sdc $sdc
}

# Pins of the clock network take their activity from the clock definitions, not from
# the VCD, so both clocks are given the periods that the simulation ran at (the kit's
# time unit is the picosecond).
set core_period [expr {$::env(IDLE_CORE_PERIOD) * 1000.0}]
set reg_period [expr {$::env(IDLE_REG_PERIOD) * 1000.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
report_clock_properties

# ACTIVITY
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation

# ANNOTATION BY PIN
# Counted over the signal pins of every cell with a library view, by the origin of
# the activity that the power is computed with.
set origins [dict create vcd 0 clock 0 constant 0]
set pins 0
set missing [open $reports/unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {vcd clock}} {
      puts $missing "[get_full_name $pin]\t$origin"
    }
  }
}
close $missing

set counts [open $reports/annotation.txt w]
puts $counts "pins\t$pins"
dict for {origin count} $origins {
  puts $counts "$origin\t$count"
}
close $counts

# POWER
report_power > $reports/power.rpt
report_power -format json -digits 6 > $reports/power.json

set table [open $reports/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set powers [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$powers] \t]
}
close $table

# SUMMARY
set handle [open $reports/power.json]
set groups [json::json2dict [read $handle]]
close $handle
set summary [open $reports/groups.tsv w]
puts $summary "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {label key} {clock_network Clock sequential Sequential combinational Combinational macro Macro pad Pad total Total} {
  set group [dict get $groups $key]
  puts $summary [join [list $label {*}[lmap field {internal switching leakage total} {dict get $group $field}]] \t]
}
close $summary
