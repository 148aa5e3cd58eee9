# Clock tree procedures shared by the tree stage and the reports after it

proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Clock port that a tree net descends from, through the tree's buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The stages have both corners loaded, and a pin's early arrival comes from the
# fast one, so latencies are the late arrivals, which come from the slow one.
proc pin_latency {name} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
}

# The early arrivals (arrival_min_rise) are the fast corner's.
proc mean_register_latency {clock {arrival arrival_max_rise}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin $arrival]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 924 "No registers on $clock"
  }
  return [expr {$total / $count}]
}

proc clock_of_port {port_name} {
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq $port_name} {
      return [get_full_name $clock]
    }
  }
  utl::error FLW 929 "No clock is defined on $port_name"
}

# Late insertion delay of a hardened block's clock pin, from its slow view
proc view_insertion {iterm} {
  set master_name [[[$iterm getInst] getMaster] getName]
  set pin_name [[$iterm getMTerm] getName]
  foreach lib_file $::env(SLOW_LIB_FILES) {
    if {[file tail $lib_file] ne "${master_name}_slow.lib"} {
      continue
    }
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    set pattern "timing_type : max_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\""
    if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
      utl::error FLW 927 "No late clock tree arc for $master_name/$pin_name in $lib_file"
    }
    return $value
  }
  utl::error FLW 928 "No slow view of $master_name"
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock pins of the hardened blocks that the tree balances
proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni [env_var_or_empty CTS_TREE_BLOCKS]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set lib_pins [get_lib_pins -quiet $master_name/[[$iterm getMTerm] getName]]
      if {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_clock] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc block_latency {iterm} {
  return [expr {[pin_latency [iterm_name $iterm]] + [view_insertion $iterm]}]
}

# Registers on port paths, by their clock pins
# An input that reaches more registers than a leaf clocks is a network such as
# scan_en, and its registers are left out.
proc port_registers {clock} {
  set cells {}
  foreach port [all_inputs -no_clocks] {
    set registers {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $pin is_port] && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers [get_cells -of_objects $pin]
      }
    }
    if {[llength $registers] <= $::env(CTS_PORT_FANOUT_LIMIT)} {
      lappend cells {*}$registers
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port] && [string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set found {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && $clock in [get_full_name [get_property $pin clocks]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# {unit {deviations}}: the iterm that moves for each port register, its own
# clock pin or that of the gate above it
# A gate can drive its registers through a subtree of its own, which put the
# beam and delay port registers 44 to 82 ps after the mean. Such a register
# moves with its gate.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![clock_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc port_units {clock mean {arrival arrival_max_rise}} {
  set units {}
  foreach pin [port_registers $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_above $iterm]
    if {$gate ne "NULL"} {
      set iterm $gate
    }
    dict lappend units $iterm [expr {[get_property $pin $arrival] - $mean}]
  }
  return $units
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc worst_deviation {units} {
  set worst 0.0
  dict for {unit deviations} $units {
    foreach deviation $deviations {
      if {abs($deviation) > abs($worst)} {
        set worst $deviation
      }
    }
  }
  return $worst
}


# The tree's figures: block latencies, port registers at both corners and
# clock-path slew against our limit, at the slower corner's slew
proc report_clock_figures {stage} {
  foreach iterm [block_clock_pins] {
    set clock [clock_of_port [clock_port [$iterm getNet]]]
    utl::info FLW 941 [format "%s: %s clocks its registers at %.1f ps, the top's registers at %.1f ps" \
      $stage [iterm_name $iterm] [block_latency $iterm] [mean_register_latency $clock]]
  }

  foreach clock [all_clocks] {
    set clock [get_full_name $clock]
    set late [port_units $clock [mean_register_latency $clock]]
    set early [port_units $clock [mean_register_latency $clock arrival_min_rise] arrival_min_rise]
    utl::info FLW 942 [format "%s: %s port registers %d, worst %+.1f ps from the mean at SS, %+.1f at FF" \
      $stage $clock [llength [port_registers $clock]] [worst_deviation $late] [worst_deviation $early]]
  }

  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
      incr over
    }
  }
  utl::info FLW 943 [format "%s: clock-path slew worst %.1f ps at %s, %d pins over %s ps" \
    $stage $worst $worst_pin $over $::env(CLOCK_SLEW_LIMIT)]
}
