# Repair of the routed top on its own extracted parasitics

source [file join [file dirname [info script]] .. .. eco common.tcl]
source [file join [file dirname [info script]] .. clock_latency.tcl]

route_repair_load

# Port budgets count from the register whose clock arrives nearest the clock's
# mean, which the constraints choose when they are read. They are read again
# whenever the arrivals have changed, as signoff reads them on the final
# layout. Read once before the repair, they kept a register that the repair's
# clock moves made 34.7 ps late, and the repair's figures on port paths were
# that much too kind (-12.9 ps where signoff found -49.2 ps).
proc read_constraints_again {} {
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}
read_constraints_again

# The SRAMs keep the tree stage's hold margin at their clock pins.
macro_hold_margin $::env(MACRO_HOLD_MARGIN) $::env(CONSTRAINTS_SDC)

# Clock pins of registers, gates and macros over a slew at the slow corner,
# by net
proc clock_slew_over {limit} {
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}

# Cells whose signal pins are all unconnected, removed; returns their names
proc remove_disconnected_cells {} {
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      if {[$iterm getNet] ne "NULL"} {
        incr connected
      }
    }
    if {$signal_pins > 0 && $connected == 0} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

proc report_figures {when} {
  eco_print_figures $when [eco_measure] "Route repair"
  report_clock_figures "Route repair, $when"
}

report_figures before
set before [eco_snapshot]
set connections [eco_connections]

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
source [file join [file dirname [info script]] side_channels.tcl]
# Violations that detailed routing left at a partition's edge get routing
# obstructions before global routing reads the layers (edge_guard.tcl).
source [file join [file dirname [info script]] edge_guard.tcl]
set guard_boxes [edge_guard_boxes [need_file $::env(REPORTS_DIR)/5_route_drc.rpt] {*}$::env(ROUTE_REPAIR_EDGE_GUARD)]
set guard_obstructions [edge_guard_obstruct $guard_boxes $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set guard_nets [edge_guard_nets $guard_boxes $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
utl::info FLW 979 "Route repair: [llength $guard_boxes] edge guards ([join [lmap box $guard_boxes {format {%.2f %.2f %.2f %.2f um} {*}[lmap value $box {ord::dbu_to_microns $value}]}] {, }]) by $guard_obstructions obstructions"
global_route -start_incremental

# Nets across the partition row
# A net from the north channel to the south one outside the top region gets no
# repeater on its 161 um along a side channel, where repair_design's buffers
# find no row (eco/common.tcl), so it goes round through the top region.
foreach line [eco_detour_channels {*}$::env(ROUTE_REPAIR_DETOUR) detour] {
  utl::info FLW 977 "Route repair: $line"
}

# Slew, capacitance and fanout
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)
set ::eco_kept_masters {}
utl::info FLW 964 "Route repair: [eco_size_up_drivers] drivers sized up on the extracted parasitics"

# Output ports over the slew limit
# repair_design judges a changed net by its placement estimate, which put
# scan_out[5]'s last 106 um from a BUFx16f under the limit; routed, it read
# 162.5 ps at the port. Such a port gets repeaters at most this far apart on
# the line from its driver, the last one beside the port.
foreach line [repeat_slow_ports $::env(ROUTE_REPAIR_PORT_REPEATER) $::env(ROUTE_REPAIR_PORT_REPEATER_SPACING) port_repeater] {
  utl::info FLW 969 "Route repair: $line"
}

# Registers on port paths
# Port budgets count from the mean arrival of a clock's registers. Routing
# moved the core reset synchronizer's clock 30 ps later than global routing
# had it, 52 ps after the mean against a limit of 44.6. A register or gate on
# a port path that is off by more than the tolerance at SS moves to the tree
# net within reach whose arrival brings it nearest the mean. Loads below a
# clock gate stay on their gate's branch.
set moved_units 0
foreach clock [all_clocks] {
  set clock [get_full_name $clock]
  set port_name [get_full_name [get_property [get_clocks $clock] sources]]
  set mean [mean_register_latency $clock]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [clock_port $net] ne $port_name} {
      continue
    }
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
    }
    if {!$block_load && [llength [$net getITerms]] <= $::env(ROUTE_REPAIR_PORT_FANOUT)} {
      lassign [$inst getLocation] net_x net_y
      lappend nets [list $net $net_x $net_y [pin_latency [$inst getName]/Y]]
    }
  }
  set reach [ord::microns_to_dbu $::env(ROUTE_REPAIR_PORT_RADIUS)]
  dict for {unit deviations} [port_units $clock $mean] {
    set deviation [average $deviations]
    set current [$unit getNet]
    if {abs($deviation) <= $::env(ROUTE_REPAIR_PORT_TOLERANCE) || [clock_port $current] ne $port_name} {
      continue
    }
    set current_arrival [pin_latency [[[$current getFirstOutput] getInst] getName]/Y]
    lassign [$unit getAvgXY] found x y
    # The search reaches twice as far once if nothing in reach brings the
    # unit within the tolerance. A long wire that this leaves gets its own
    # buffer in the clock-pin slew step below.
    set best NULL
    set best_deviation $deviation
    foreach limit [list $reach [expr {2 * $reach}]] {
      foreach candidate $nets {
        lassign $candidate net net_x net_y arrival
        if {$net eq $current || abs($net_x - $x) + abs($net_y - $y) > $limit} {
          continue
        }
        set predicted [expr {$deviation + $arrival - $current_arrival}]
        if {abs($predicted) < abs($best_deviation)} {
          set best $net
          set best_deviation $predicted
        }
      }
      if {abs($best_deviation) <= $::env(ROUTE_REPAIR_PORT_TOLERANCE)} {
        break
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 962 [format "Route repair: %s stays %+.1f ps from the %s mean, no tree net in reach is nearer" \
        [iterm_name $unit] $deviation $clock]
      continue
    }
    utl::info FLW 963 [format "Route repair: %s moves from %s to %s, %+.1f ps from the %s mean, %+.1f predicted" \
      [iterm_name $unit] [$current getName] [$best getName] $deviation $clock $best_deviation]
    $unit disconnect
    $unit connect $best
    incr moved_units
  }
}

# The moved units' nets are estimated again before their clock-pin slew is
# read. A repair command does that; the estimator stops with EST-0104 if the
# database changes before the first one.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN)

# Clock-pin slew
# Sign-off holds clock pins to 60 ps at the typical corner, and a pin at the
# end of a long leaf wire reads nearly as much there as at SS, since the wire
# sets its slew. The port register step of the tree hung u_bcast/err_data_3[17]
# 58 um from an early BUFx4f, which left it at 79.2 ps at SS and 74.9 ps at TT.
# The driver of such pins is sized up to the tree's buffer first, which makes
# their arrival a little earlier. Where that is not enough, as for these two
# pins (the long wire sets their slew), they get a BUFx12 of their own beside
# the driver.
# Partition clock pins are left alone, since their latency is balanced
# against the top's registers.
set clock_buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set clock_buffers 0
set clock_drivers 0
dict for {net_name pins} [clock_slew_over $::env(ROUTE_REPAIR_CLOCK_SLEW)] {
  set loads {}
  foreach pin $pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      utl::warn FLW 960 "Route repair: [get_full_name $pin] is over $::env(ROUTE_REPAIR_CLOCK_SLEW) ps and stays"
      continue
    }
    lappend loads $pin
  }
  set driver [[ord::get_db_block] findNet $net_name]
  if {![llength $loads] || $driver eq "NULL" || [$driver getFirstOutput] eq "NULL"} {
    continue
  }
  set driver_inst [[$driver getFirstOutput] getInst]
  set driver_cell [[$driver_inst getMaster] getName]
  if {[clock_buffer $driver_inst] && $driver_cell ne $clock_buffer_cell} {
    replace_cell [$driver_inst getName] $clock_buffer_cell
    if {![dict exists [clock_slew_over $::env(ROUTE_REPAIR_CLOCK_SLEW)] $net_name]} {
      incr clock_drivers
      utl::info FLW 973 "Route repair: [$driver_inst getName] sized from $driver_cell to $clock_buffer_cell for [llength $loads] clock pins of $net_name"
      continue
    }
    replace_cell [$driver_inst getName] $driver_cell
  }
  lassign [$driver_inst getLocation] x y
  incr clock_buffers
  # insert_buffer appends a number to the names that it is given.
  set buffer [get_full_name [insert_buffer -buffer_cell $clock_buffer_cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_route_$clock_buffers -net_name clknet_route_$clock_buffers]]
  set buffer_inst [[ord::get_db_block] findInst $buffer]
  [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
  # Fed from the driver's own input, the new buffer stands beside the driver
  # rather than behind it, so the pins keep their number of stages. Behind it,
  # it met the slew of u_bcast/err_data_3[17] but made that port register
  # 47.4 ps late against the 44.6 ps port skew limit.
  set parent "NULL"
  if {[clock_buffer $driver_inst]} {
    set parent [[$driver_inst findITerm A] getNet]
  }
  if {$parent ne "NULL"} {
    set input [$buffer_inst findITerm A]
    $input disconnect
    $input connect $parent
    utl::info FLW 961 "Route repair: [llength $loads] clock pins of $net_name on $buffer, beside [$driver_inst getName] on [$parent getName]"
  } else {
    utl::info FLW 961 "Route repair: [llength $loads] clock pins of $net_name behind $buffer"
  }
}

# Timing
# The boundary margins are described with their procedures in the ECO's
# common steps.
read_constraints_again
set_boundary_margins $::env(ROUTE_REPAIR_PARTITION_SETUP_UNCERTAINTY) $::env(ROUTE_REPAIR_STREAM_HOLD_MARGIN) \
  $::env(ROUTE_REPAIR_READY_HOLD_MARGIN) $::env(CONSTRAINTS_SDC)
report_figures "with the repair's margins"

repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
# Setup repair on the routed top can stop with GRT-0703 (no routing segment at
# a pin) when incremental global routing takes in a changed net. Repair then
# goes on without buffer removal, and last without buffering as well.
set setup_arguments [list -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)]
foreach skipped {{} {-skip_buffer_removal} {-skip_buffer_removal -skip_buffering}} {
  if {![catch {repair_timing -setup {*}$setup_arguments {*}$skipped} message]} {
    break
  }
  if {![string match *GRT-0703* $message] || $skipped eq {-skip_buffer_removal -skip_buffering}} {
    error $message
  }
  utl::warn FLW 970 "Route repair: setup repair stopped with GRT-0703[expr {$skipped eq {} ? {} : " with $skipped"}], again with fewer moves"
  # A buffer removal that the error stopped can leave its buffer in place
  # with no pin connected; sign-off found one such buffer undriven.
  set removed [remove_disconnected_cells]
  if {[llength $removed]} {
    utl::warn FLW 978 "Route repair: [llength $removed] cells left without connections removed: $removed"
  }
}
clear_boundary_margins $::env(CONSTRAINTS_SDC)

# Place
set changed [eco_touched $before]
set room $::env(ROUTE_REPAIR_ROOM)
utl::info FLW 965 "Route repair: [llength $changed] cells added or changed, [eco_make_room $changed $room] fill cells removed around them"
# The rebuilt top of the clean make signoff stopped here on two repair_design
# buffers with no row within reach, which are now taken out again.
set changed [eco_place_changed $changed $room $::env(ROUTE_REPAIR_MAX_DISPLACEMENT) $before "Route repair"]

# Route, fill and extract
# The nets that meet an edge guard are routed again. This comes after the
# repair commands: the estimator stops with EST-0104 if the database changes
# before the first one.
utl::info FLW 980 "Route repair: [edge_guard_reroute $guard_nets] nets that meet an edge guard to route again: $guard_nets"
set touched [route_repair_route_and_fill $connections $before]

# Slew on the extracted layout
# repair_design judges the nets that it changes by their placement estimates,
# and detailed routing can lead a net further than its estimate, so a pin can
# read over the slew limit once the repaired top is routed. Nets with a pin
# over the limit on this extraction are repaired on it (repair_routed_slew),
# and the changed cells are placed, their nets routed and the top extracted
# again (route_repair_routed_slew).
set touched [route_repair_routed_slew $touched $room $::env(ROUTE_REPAIR_MAX_DISPLACEMENT) \
  $::env(ROUTE_REPAIR_SLEW_MARGIN) {*}$::env(ROUTE_REPAIR_ROUTED_SLEW)]

# Figures on the extracted layout
read_constraints_again
report_figures after
utl::info FLW 968 [format "Route repair: %d cells added or changed, %d clock buffers added, %d clock drivers sized up, %d port register units moved" \
  [llength $touched] $clock_buffers $clock_drivers $moved_units]
