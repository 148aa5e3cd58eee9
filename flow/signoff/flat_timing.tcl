# Flat timing of the top with every partition instance, one corner and mode a session (sta)

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

set corner [need_env SIGNOFF_CORNER]
set mode [need_env SIGNOFF_MODE]
set name "flat timing $mode $corner"
set top_netlist [need_file [need_env TOP_NETLIST]]
set partition_netlist [need_file [need_env PARTITION_NETLIST]]
set top_spef [need_file [need_env TOP_SPEF]]
set partition_spef [need_file [need_env PARTITION_SPEF]]
set sdc [need_file [need_env SIGNOFF_SDC]]

# Liberty of one corner
# The partition's list holds every threshold and the memories that both levels
# use. The partition's own view must not be read, or it would stand in for the
# netlist.
set libs [need_env FLAT_LIBS]
foreach lib $libs {
  if {[string match *dbf_subarray* [file tail $lib]]} {
    error "$lib is a view of the partition, which is read as its netlist here"
  }
  read_liberty [need_file $lib]
}

read_verilog $partition_netlist
read_verilog $top_netlist
link_design dbf_top

# Partition instances
# An unknown module links as an empty black box, so each must hold cells.
set partitions [get_cells -filter "ref_name == dbf_subarray" *]
if {![llength $partitions]} {
  error "dbf_top links no instance of dbf_subarray"
}
foreach inst $partitions {
  if {![llength [get_cells -quiet "[get_full_name $inst]/*"]]} {
    error "[get_full_name $inst] is a black box, not the partition's netlist"
  }
}

# Leaf pins that the scan enable port reaches through buffers, inverters and
# the partitions' ports, each with the value that it takes when the port is 1.
# A hierarchical pin's net inside the instance bears the port's name.
proc scan_enable_loads {} {
  set loads {}
  set queue [list [list [get_nets scan_en] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net value
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {![llength $inner]} {
          error "no net inside [get_full_name $pin]"
        }
        lappend queue [list $inner $value]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^(BUF|HB|INV)} $ref]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend queue [list $next [expr {[string match INV* $ref] ? !$value : $value}]]
        }
        continue
      }
      lappend loads $pin $value
    }
  }
  return $loads
}

# Constraints
# The flow's SDC leaves scan_en free only while SCAN_EN_FREE is set.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# In shift mode the constraints hold scan_en at 1, which opens every clock
# gate through its test enable. OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, so the registers behind the gates would go untimed (a
# probe on the partition's placed database left 996 of its 4,597 scan inputs
# without a hold check). The constant is moved from the port to every leaf pin
# that the port reaches but the gates' test enables, which stay free: the
# gates then pass the clock and every scan flop takes its scan input.
if {$mode eq "shift"} {
  set held {0 {} 1 {}}
  set gates 0
  foreach {pin value} [scan_enable_loads] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
    } else {
      dict lappend held $value $pin
    }
  }
  if {!$gates} {
    error "$name: scan_en reaches no clock gate's test enable"
  }
  unset_case_analysis [get_ports scan_en]
  foreach value {0 1} {
    if {[llength [dict get $held $value]]} {
      set_case_analysis $value [dict get $held $value]
    }
  }
  puts [format "%s: scan_en held at %d pins past its buffers, %d clock gates' test enables left free" \
    $name [expr {[llength [dict get $held 0]] + [llength [dict get $held 1]]}] $gates]
}

# Parasitics of the top, then of each partition instance
# Unlike the database scripts, this session keeps STA's divider for signoff's
# SPEF, whose divider is |. A flat name read from Verilog, such as
# clknet_0_u_grad/_1666_, holds its slash as an escaped character, and that is
# how STA reads a slash in a SPEF name under another divider.
read_spef $top_spef
foreach inst $partitions {
  read_spef -path [get_full_name $inst] $partition_spef
}

# Every driver with a load must have parasitics that reach all its loads. The
# tree builder's dummy loads and unconnected ports drive nothing and are left
# out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set start [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$start < 0 || $partial < $start} {
  error "cannot read the parasitic annotation report"
}
regexp {^Found (\d+)} [lindex $lines $start] -> unannotated
regexp {^Found (\d+)} [lindex $lines $partial] -> partially
set drivers 0
set missing {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  # A partial driver is followed by the loads that its parasitics miss,
  # indented further.
  if {[string trim $line] eq "" || [string match "Found *" $line] || [string match "  *" $line]} {
    continue
  }
  incr drivers
  set driver [string trim $line]
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $driver]]} {
    set net [get_nets -quiet $driver]
  } else {
    error "unannotated driver $driver is not in the netlist"
  }
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $driver
  }
}
if {$drivers != $unannotated + $partially} {
  error "the parasitic annotation report counts [expr {$unannotated + $partially}] drivers and lists $drivers"
}
if {[llength $missing]} {
  error "$name: [llength $missing] loaded drivers have no or partial parasitics, such as [lrange $missing 0 4]"
}

# Slack
# The slow corner is judged for setup and hold, the fast one for hold.
sta::redirect_string_begin
report_units
if {![regexp {time 1ps} [sta::redirect_string_end]]} {
  error "the time unit is not 1 ps"
}
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failed 0

# In shift mode every scan flop's scan input must be checked for hold.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  set scan_inputs [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SI"]
  set untimed {}
  set tied 0
  foreach pin $scan_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      continue
    }
    # A scan input tied off by a tie cell has no path to check.
    set net [get_nets -quiet -of_objects $pin]
    set drivers [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == output"] : {}}]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
      continue
    }
    lappend untimed [get_full_name $pin]
  }
  if {![llength $scan_inputs]} {
    error "$name: no scan input found"
  }
  puts [format "%s: %d of %d scan inputs checked for hold, %d tied off" $name \
    [expr {[llength $scan_inputs] - [llength $untimed] - $tied}] [llength $scan_inputs] $tied]
  if {[llength $untimed]} {
    puts "$name: scan inputs without a hold check, such as [lrange $untimed 0 4]"
    set failed 1
  }
}
foreach check $checks {
  set slack [sta::worst_slack_cmd $check]
  set label [expr {$check eq "max" ? "setup WNS" : "hold WHS"}]
  if {![string is double -strict $slack] || $slack > 1e20} {
    error "$name: no $label, so no path was timed"
  }
  set slack [sta::time_sta_ui $slack]
  puts [format "%s: %s %.1f ps over %d partition instances, limit 0" $name $label $slack [llength $partitions]]
  if {$slack < 0} {
    report_checks -path_delay $check -group_path_count 5 -format end
    report_checks -path_delay $check -fields {slew cap}
    set failed 1
  }
}
if {$failed} {
  puts "$name: FAIL"
  exit 1
}
puts "$name: pass"
