source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ABSTRACT
# Every layer in use is closed over the whole die, so the chip reaches the
# block only at its pins, the M9 supply straps among them.
if {$view eq "abstract"} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# LIBRARIES
# A session reads one corner only. With several corners loaded, every model
# gets the slow corner's clock-to-output.
set corner [string toupper $::env(HANDOFF_CORNER)]
foreach flavor $::env(VT_FLAVORS) {
  foreach group {AO_ OA_ SIMPLE_ INVBUF_ SEQ_} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}${flavor}VT_SS_nldm_*.lib*] {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
  }
}
# The SRAM views are typical-only and serve every corner.
foreach master $::env(MACRO_MASTERS) {
  read_liberty $::env(MACRO_VIEWS_DIR)/$master.lib
}

# DESIGN AND PARASITICS
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree, which the
# constraints measure once the parasitics are in.
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# PORT TIMING
if {$view eq "arcs_ends"} {
  source [file join [file dirname [info script]] output_arcs_ends.tcl]
  exit
}
if {$view eq "arcs"} {
  source [file join [file dirname [info script]] output_arcs.tcl]
  exit
}
if {$view eq "ports"} {
  source [file join [file dirname [info script]] port_timing.tcl]
  exit
}

# TIMING MODEL
set library $::env(DESIGN_NAME)_[string tolower $corner]
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $output

# The writer leaves the library's comment empty. The note goes in there so
# that it stays with the model wherever the model is copied.
set note "$::env(DESIGN_NAME) at $corner, extracted from the routed block with its parasitics\
  and the functional constraints. The SRAM macros inside are timed with typical-only\
  views at every corner, so arcs through them are estimates."
set handle [open $output]
set text [read $handle]
close $handle
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
  error "$output: no library comment to fill in"
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
