# Writes the clock arrival at every sink of the tree, at each corner, for the
# clock report: the early and late arrival of the rising edge at each
# register and SRAM clock pin, and which of them lie on port paths.
proc write_clock_arrivals {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "corner\tclock\tkind\tport_register\tpin\tearly_ps\tlate_ps"

  # Registers on port paths: those that an input reaches, or that reach an
  # output, leaving out the clock, reset and test pins.
  set skipped {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match {*[*} $name]} {
      set base $name
    } else {
      set base [string range $name 0 [expr {[string first \[ $name] - 1}]]
    }
    if {[lsearch -glob $skipped $base] < 0 && ![string match scan_* $base]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_cells -quiet -of_objects $pin] ne ""} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [$master getName]
      set pin_name clk
    } elseif {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")} {
      set kind [expr {[string match DLL* [$master getName]] ? "latch" : "flop"}]
      set pin_name CLK
    } else {
      continue
    }
    set name [$inst getName]
    set pin [get_pins -quiet [string map {\\ {}} $name]/$pin_name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet $name/$pin_name]
    }
    if {[llength $pin] == 0} {
      error "no pin $name/$pin_name in the timer"
    }
    set on_port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
    foreach corner $::corners {
      set options {}
      if {[llength $::corners] > 1} {
        set options [list -scene $corner]
      }
      with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
      set found 0
      foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
          puts $file "$corner\t$clock\t$kind\t$on_port\t[get_full_name $pin]\t$early\t$late"
          set found 1
        }
      }
      if {$found} {
        incr count
      }
    }
  }
  close $file
  puts "Clock arrivals: $count written to $path"
}
