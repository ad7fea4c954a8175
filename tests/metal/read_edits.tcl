read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(EDIT_DEF)

set log [open $::env(RESULTS_DIR)/metal_edit.rpt w]
source [file join [file dirname [info script]] .. .. flow metal_edits.tcl]
close $log

# CONNECTIONS AFTER THE EDITS
set nets_file [open $::env(RESULTS_DIR)/nets.tsv w]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  puts $nets_file [join [concat [list [$net getName]] [lsort $pins]] \t]
}
close $nets_file
