# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so a chain
# passes from one leaf of the tree to another many times, and each such hop
# sees the skew between two leaves in its hold check. Within each run of a
# chain on one clock, the flops are now taken leaf by leaf, leaves in the
# order in which the chain first reached them and each leaf's flops in their
# old order, so that the chain leaves each leaf about once.

proc leaf_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan record names $name, which is not in the design"
  }
  return [[[$inst findITerm CLK] getNet] getName]
}

proc leaf_hops {block names} {
  set hops 0
  for {set index 1} {$index < [llength $names]} {incr index} {
    if {[leaf_of $block [lindex $names $index]] ne [leaf_of $block [lindex $names [expr {$index - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

proc restitch_chains {} {
  set block [ord::get_db_block]
  set path $::env(RESULTS_DIR)/scan_chains.place.tsv
  set file [open $path]
  set header [gets $file]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[llength [split $line \t]] != 5} {
      error "$path: cannot read \"$line\""
    }
    lappend rows [split $line \t]
  }
  close $file

  # Runs of flops on one clock, each followed by the element that shifts from
  # its last flop: the lockup latch, or the chain's output buffer.
  set chains [dict create]
  foreach row $rows {
    dict lappend chains [lindex $row 0] $row
  }
  set hops_before 0
  set hops_after 0
  set reordered {}
  dict for {chain members} $chains {
    set runs {}
    set run {}
    set clock ""
    foreach row $members {
      lassign $row - - name kind row_clock
      if {$kind ne "flop" || $row_clock ne $clock} {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run {}
      }
      if {$kind eq "flop"} {
        lappend run $name
        set clock $row_clock
      } else {
        lappend runs [list $kind $name]
        set clock ""
      }
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }

    set order {}
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set run [lindex $runs $index]
      if {[lindex $run 0] eq "lockup"} {
        lappend order [list lockup [lindex $run 1]]
        continue
      }
      set groups [dict create]
      foreach name $run {
        dict lappend groups [leaf_of $block $name] $name
      }
      set new {}
      dict for {leaf names} $groups {
        lappend new {*}$names
      }
      incr hops_before [leaf_hops $block $run]
      incr hops_after [leaf_hops $block $new]
      foreach name $new {
        lappend order [list flop $name]
      }
      if {$new eq $run} {
        continue
      }

      # The run's first flop takes the net that fed the old first flop, and
      # the element after the run takes the new last flop's output.
      set into [[[$block findInst [lindex $run 0]] findITerm SI] getNet]
      set next [lindex $runs [expr {$index + 1}]]
      if {[lindex $next 0] eq "lockup"} {
        set after [[$block findInst [lindex $next 1]] findITerm D]
      } else {
        set after [[$block findInst scan_out_buffer_$chain] findITerm A]
      }
      set net $into
      foreach name $new {
        set inst [$block findInst $name]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm QN] getNet]
      }
      $after disconnect
      $after connect $net
      lappend reordered $chain
    }
    dict set chains $chain $order
  }

  # The record keeps its form: flops numbered along the chain, the lockup
  # latch at position 0.
  set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
  puts $file $header
  set clocks [dict create]
  foreach row $rows {
    dict set clocks [lindex $row 2] [lindex $row 4]
  }
  dict for {chain order} $chains {
    set position 0
    foreach entry $order {
      lassign $entry kind name
      if {$kind eq "lockup"} {
        puts $file "$chain\t0\t$name\tlockup\t[dict get $clocks $name]"
      } else {
        puts $file "$chain\t[incr position]\t$name\tflop\t[dict get $clocks $name]"
      }
    }
  }
  close $file
  puts "Scan order by clock leaf: $hops_before hops between leaves before, $hops_after after,\
    [llength [lsort -unique $reordered]] chains changed"
}
