lassign $argv out sessions
file mkdir $out/reports

# LIBRARIES
read_liberty {*}$env(SLOW_LIBS)
read_liberty {*}$env(SRAM_VIEWS)
set_dont_use [concat $env(DONT_USE) *_ASAP7_75t_SL]
unset_dont_use [lmap cell $env(SLVT_CELLS) { string cat $cell _ASAP7_75t_SL }]
set_dont_use $env(DONT_USE)
read_lef {*}$env(TECH_LEF) {*}$env(CELL_LEFS)
flow_source $env(PLATFORM_DIR)/setRC.tcl
set_thread_count $env(THREADS)

# DESIGN
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
set parameters {}
if {$sessions ne ""} { set parameters [list -parameter SESSIONS=$sessions] }
read_rtl -top vfe {*}$parameters {*}$sources

# REGISTERS
# Registers keep their names and are neither joined nor inverted, so that the sign-off
# RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n reg_rst_n}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# CONSTRAINTS
# A speed grade names its own functional constraints.
set constraints constraints/vfe_func.sdc
if {[info exists env(SYNTH_SDC)]} { set constraints $env(SYNTH_SDC) }
read_sdc -read_dir /opt/signoff $constraints

# The wrappers' clock gates stay, also those that no enable ever closes, and so do the
# SRAM macros, also one whose read data nothing uses yet.
set gates {}
set macros {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { lappend gates $cell }
    if {[string match fakeram_* $master]} { lappend macros $cell }
}
set_dont_touch [concat $gates $macros]
puts "kept: [llength $gates] clock gates, [llength $macros] SRAM macros"

# CLOCK GATING
# A revision that gates register banks names the gate's cell, which then comes off the
# don't-use list, and the fewest and most bits behind one gate. Its hints carry the
# gates to the equivalence check.
set gating [expr {[info exists env(CLOCK_GATE_CELL)] && $env(CLOCK_GATE_CELL) ne ""}]
if {$gating} {
    unset_dont_use $env(CLOCK_GATE_CELL)
    set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS) \
        -max_bits $env(CLOCK_GATE_MAX_BITS)
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/vfe.v
if {$gating} {
    write_hints $out/hints
}

# REPORTS
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 200 -format end > $out/reports/endpoints.rpt
report_checks -path_count 10 > $out/reports/paths.rpt
report_checks -from [all_inputs] -path_count 50 -format end > $out/reports/inputs.rpt
report_checks -to [all_outputs] -path_count 50 -format end > $out/reports/outputs.rpt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_count 50 -format end \
    > $out/reports/internal.rpt
write_register_record $out/reports/registers.tsv

set flavours {}
set total 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref -> flavour]} continue
    dict incr flavours $flavour
    incr total
}
set report [open $out/reports/vt.rpt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {name flavour} {SLVT SL LVT L RVT R} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $report [format "%-6s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
