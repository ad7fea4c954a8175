source [file join [file dirname [info script]] setup.tcl]
load_design pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Every flop with a scan twin is replaced, but for the first stages of the
# crossing synchronizers, named in SCAN_EXCLUDE. The reset synchronizers'
# flops have an asynchronous reset and no twin. SDFH has QN alone: a flop
# that had Q gets an inverter behind the new QN so that every net keeps its
# polarity.
set swap [dict create {*}$::env(SCAN_SWAP)]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  error "no net on port $::env(SCAN_ENABLE_PORT)"
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $master_name -> base flavor]} {
    continue
  }
  if {![dict exists $swap $base]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set twin [$db findMaster [dict get $swap $base]_$flavor]
  if {$twin eq "NULL"} {
    error "no master [dict get $swap $base]_$flavor"
  }
  set nets {}
  foreach pin {D CLK Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    set output [dict get $nets QN]
  } else {
    set output [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavor] ${name}_q]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  [$flop findITerm QN] connect $output
  # Until the chains are stitched, each flop shifts from its own output.
  [$flop findITerm SI] connect $output
  incr swapped
}
global_connect

puts "Scan flops: $swapped swapped ($inverted behind a new inverter), [llength $kept] kept out:"
foreach name $kept {
  puts "  $name"
}

save_stage scan
