# Steps shared by the ECO scripts of both levels

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. flow signoff load.tcl]

# Load
# Both corners, the ECO constraints and the base database's parasitics, read
# once for each corner, since one extraction serves both in this kit. The
# flow's extraction names nets as its database does, and on the second
# partition rebuild it gave signoff's setup slack and worst slew.
proc eco_load {} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [need_file [need_env ECO_BASE_ODB]]
  set ::clock_tree_built 1
  read_sdc [need_file [need_env ECO_SDC]]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]

  eco_read_parasitics
  set_dont_use $::env(DONT_USE_CELLS)

  macro_hold_margin [need_env ECO_MACRO_HOLD_MARGIN] $::env(ECO_SDC)
}

# Placement estimates come first, so that repair estimates the nets that it
# changes; the extracted parasitics then replace them on every routed net.
# Without an estimate, a changed net has no parasitics at all (EST-0027).
# Cells resized outside a repair command leave their nets' parasitics invalid,
# which the next repair command refuses (EST-0104), so this is run again after
# them.
proc eco_read_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [need_file [need_env ECO_BASE_SPEF]]
  }
}

# The setup or hold uncertainty of core_clk in a constraints file
proc clock_uncertainty {constraints_file kind} {
  set file [open $constraints_file]
  set constraints [read $file]
  close $file
  if {![regexp "set_clock_uncertainty -$kind (\[0-9.\]+) \\\[get_clocks core_clk\\\]" $constraints -> value]} {
    error "no $kind uncertainty of core_clk in $constraints_file"
  }
  return $value
}

# The SRAMs' hold time rests on a typical view alone, so their clock pins
# keep the flow's extra hold margin. Partitions on the top's tree do not.
# An uncertainty set on a pin replaces the clock's for both checks, so the
# pins also get the clock's setup uncertainty again: with the hold margin
# alone, the setup check into an SRAM input read 25 ps kinder than sign-off
# (+22.4 ps where sign-off found -2.6 ps on the fourth start's partition).
proc macro_hold_margin {margin constraints_file} {
  set setup [clock_uncertainty $constraints_file setup]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in [env_var_or_empty CTS_TREE_BLOCKS]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set lib_pins [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
      if {[llength $lib_pins] && [get_property [lindex $lib_pins 0] is_clock] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set_clock_uncertainty -setup $setup $pin
        set_clock_uncertainty -hold $margin $pin
      }
    }
  }
}

proc is_physical {inst} {
  return [expr {![[$inst getMaster] isBlock] && ![is_standard_cell $inst]}]
}

# Master, place and orientation of every instance
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Clock tree cells, and registers unless a level lets them be sized, keep
# their masters, so that neither the tree nor its sinks change. Their masters
# become dont_use, since a dont_touch register would also refuse a hold buffer
# at its input.
proc eco_hold_clock_tree {{registers 1}} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ($registers || [$iterm isOutputSignal])} {
        dict set masters [[$inst getMaster] getName] 1
      }
    }
  }
  set_dont_use [dict keys $masters]
  set ::eco_kept_masters [dict keys $masters]
  set kind [expr {$registers ? "registers and clock tree cells" : "clock tree cells"}]
  utl::report "ECO: [dict size $masters] masters of $kind kept out of repair"
}

# Supply wiring as a signature: the count and coordinate sum of the special
# boxes of each supply net
proc eco_grid_signature {} {
  set signature {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes 0
    set sum 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr boxes
        incr sum [expr {[$box xMin] + [$box yMin] + [$box xMax] + [$box yMax]}]
      }
    }
    lappend signature [$net getName] $boxes $sum
  }
  return $signature
}

# Timing figures against the loaded constraints: pins over their slew limit
# and hold misses at each corner, and setup at the slow one
proc eco_measure {} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set report [sta::redirect_string_end]
    dict set figures slew_pins_$corner [regexp -all {\(VIOLATED\)} $report]
    set worst 0.0
    foreach line [split $report "\n"] {
      if {[regexp {^\s*\S+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> limit slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    dict set figures slew_worst_$corner $worst

    set misses [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set count 0
    foreach path $misses {
      if {[get_property $path slack] < 0.0} {
        incr count
      }
    }
    dict set figures hold_misses_$corner $count
    dict set figures hold_worst_$corner [worst_path_slack min $corner]
  }
  dict set figures setup_worst [worst_path_slack max [lindex $::env(CORNERS) 0]]
  return $figures
}

# Worst slack over the path groups, which give one path each
proc worst_path_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    error "no $delay path at corner $corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_print_figures {when figures {stage ECO}} {
  foreach corner $::env(CORNERS) {
    utl::report [format "%s %s, %s: %d pins over the slew limit (worst %.1f ps), %d hold misses (worst slack %.1f ps)" \
      $stage $when $corner [dict get $figures slew_pins_$corner] [dict get $figures slew_worst_$corner] \
      [dict get $figures hold_misses_$corner] [dict get $figures hold_worst_$corner]]
  }
  utl::report [format "%s %s: setup slack %.1f ps at %s" $stage $when [dict get $figures setup_worst] [lindex $::env(CORNERS) 0]]
}

# Instances that are new, or have another master or place than in the snapshot
proc eco_touched {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend touched $inst
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend touched $inst
    }
  }
  return $touched
}

# Instances that are new against the snapshot
proc eco_added {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Cells of the snapshot whose master changed
proc eco_resized {snapshot} {
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  return $resized
}

# Resized cells go back to their places in the base and are legalized alone,
# within the given displacement. A cell that the placer cannot place steps down
# to the next smaller drive of its family above its master in the fallback
# snapshot, and gets the fallback's master back when none is left. The others
# are tried again. Returns the names of the cells put back.
proc eco_settle_resized {resized before fallback displacement} {
  set block [ord::get_db_block]
  set reverted {}
  for {set round 1} {$round <= 8} {incr round} {
    if {![llength $resized]} {
      return $reverted
    }
    foreach inst $resized {
      lassign [dict get $before [$inst getName]] master x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }

    utl::teeStringBegin
    set failed [catch {eco_place $resized $displacement 0} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      utl::report "ECO: [llength $resized] resized cells placed within $displacement um"
      return $reverted
    }

    set failing [dict create]
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
      dict set failing $name 1
    }
    set kept {}
    set stepped 0
    foreach inst $resized {
      set name [$inst getName]
      if {![dict exists $failing $name]} {
        lappend kept $inst
        continue
      }
      set fallback_master [lindex [dict get $fallback $name] 0]
      set smaller [eco_smaller_master [[$inst getMaster] getName] $fallback_master]
      if {$smaller ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        lappend kept $inst
        incr stepped
        continue
      }
      lassign [dict get $fallback $name] master x y orient
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation $x $y
      lappend reverted $name
    }
    if {[llength $kept] == [llength $resized] && $stepped == 0} {
      error "placement of the resized cells failed and named none of them: $message"
    }
    if {$stepped} {
      utl::report "ECO: $stepped resized cells without room step down one drive"
    }
    set resized $kept
  }
  error "resized cells still find no room after eight rounds"
}

# Drives of a master's family and threshold that repair may use, as a dict
# from drive to master, the master's own drive, and the pattern of its family
# with the drive in braces; all empty for a master whose name does not follow
# the kit's pattern
proc family_drives {master_name} {
  if {![regexp {^(\w+?)x(\d+)(\w*_ASAP7_75t_[LRS]+)$} $master_name -> family drive suffix]} {
    return {{} {} {}}
  }
  set pattern "^${family}x(\\d+)${suffix}\$"
  set drives [dict create]
  foreach cell [get_lib_cells -quiet "*/${family}x*${suffix}"] {
    set name [get_name $cell]
    if {[regexp $pattern $name -> cell_drive] && $name ni $::eco_kept_masters} {
      dict set drives $cell_drive $name
    }
  }
  return [list $drives $drive $pattern]
}

# The next smaller drive than a master in its family and threshold that is
# still larger than the floor master, or nothing
proc eco_smaller_master {master_name floor_name} {
  lassign [family_drives $master_name] drives drive pattern
  if {$pattern eq "" || ![regexp $pattern $floor_name -> floor_drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  dict for {cell_drive name} $drives {
    if {$cell_drive < $drive && $cell_drive > $floor_drive && $cell_drive > $best_drive} {
      set best $name
      set best_drive $cell_drive
    }
  }
  return $best
}

# Of the named cells, the buffers that are new against the snapshot are taken
# out again, and their loads go back onto the buffer's input net. Returns the
# names of the buffers taken out.
proc eco_remove_new_buffers {names before} {
  set block [ord::get_db_block]
  set removed {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $before $name]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set source [$input getNet]
    set net [$output getNet]
    if {$source eq "NULL" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend removed $name
  }
  return $removed
}

# Room for the changed cells: fill and decap cells within reach of each one
# are removed, and filled again after routing.
proc eco_make_room {changed reach} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 5.0]
  set spacers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend spacers $x $inst
      }
    }
  }
  set reach [ord::microns_to_dbu $reach]
  set removed [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      if {![dict exists $spacers $x]} {
        continue
      }
      foreach spacer [dict get $spacers $x] {
        set other [$spacer getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
          dict set removed [$spacer getName] $spacer
        }
      }
    }
  }
  dict for {name spacer} $removed {
    odb::dbInst_destroy $spacer
  }
  return [dict size $removed]
}

# Every fill and decap cell is removed before the changed nets are routed,
# and the level is filled again after routing, as the flow fills after its
# detailed routing, so that the router works among the same cells as the
# flow's did. Returns the number removed.
proc eco_remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# The clock tree's nets carry the non-default rules that its synthesis gave
# them, and a detailed routing session that loads their finished wires judges
# them against those rules afresh: on the fourth start's routed partition,
# which its own routing had left with no violation, the route repair's first
# iteration read 172 M1 and M2 spacing violations, nearly all between the
# clock roots or gated clock nets and VDD or VSS, its second 140, and its
# third rose to 295 before it was stopped. Nets that keep their wires
# therefore lose the rule before routing; their wires stay as they are, and
# the sign-off DRC judges them by the layer rules. Returns the number
# released.
proc eco_release_routed_ndrs {} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  return $released
}

# The route repairs' load, shared by both levels: the routed database, its
# constraints, and the routed level's extraction (route_extract.tcl) over
# placement estimates, which stand for the nets that the repair changes until
# they are routed.
proc route_repair_load {} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [need_file $::env(RESULTS_DIR)/5_route.odb]
  set ::clock_tree_built 1
  read_sdc [need_file [need_env CONSTRAINTS_SDC]]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [need_file $::env(RESULTS_DIR)/5_route.spef]
  }
}

# The route repairs' last steps, shared by both levels: the changed nets are
# routed again, what detailed routing leaves gets the clearing rounds, the
# level is filled again, written, and extracted once more. Returns the
# touched cells.
proc route_repair_route_and_fill {connections before} {
  # New cells join the supply nets before routing, so that the router sees
  # their rail pins on VDD and VSS.
  global_connect
  set touched [eco_touched $before]
  # Repair itself removes the wires of the nets that it changes; the others
  # among them lose theirs here.
  set reroute [eco_changed_nets $connections $touched]
  eco_destroy_wires $reroute
  utl::info FLW 967 "Route repair: [llength $reroute] nets to route again, around [llength $touched] touched cells"
  utl::info FLW 966 "Route repair: [eco_remove_fill] fill and decap cells removed until the level is routed"
  utl::info FLW 959 "Route repair: [eco_release_routed_ndrs] routed nets released from their non-default rules"
  global_route -end_incremental
  # The router stops after its iteration ROUTE_REPAIR_DRT_END_ITER, counted
  # from 0. On the rebuilt top it sweeps the whole die and, left to run, held
  # one M6 short from its 11th to its 38th iteration. What it leaves is
  # written to the report (after every iteration, so that it can be read while
  # the router runs), named in the log, and left to the sign-off DRC item,
  # which then fails.
  set drc_report $::env(REPORTS_DIR)/route_repair_drc.rpt
  eco_detailed_route [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ROUTE_REPAIR_DRT_END_ITER)]
  set left [route_violations $drc_report]
  if {$left < 0} {
    error "Route repair: the router wrote no report $drc_report"
  }
  if {$left > 0} {
    set left [eco_clear_violations $drc_report [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
      -droute_end_iter $::env(ROUTE_REPAIR_CLEAR_END_ITER)] $::env(ROUTE_REPAIR_CLEAR_ROUNDS) $::env(ROUTE_REPAIR_CLEAR_REACH)]
  }
  if {$left > 0} {
    utl::warn FLW 971 "Route repair: detailed routing left $left violations after its iteration $::env(ROUTE_REPAIR_DRT_END_ITER) (see $drc_report)"
  }
  if {![design_is_routed]} {
    error "the route repair leaves unrouted nets"
  }

  # Fill
  # The placer reads the database again before it fills: its rows still held
  # the fill that it had seen when it placed the changed cells, and the
  # partition's first route repair filled only 173 sites, so that sign-off
  # found 12,533 n-wells that reached no tap.
  check_placement -verbose
  filler_placement -prefix ROUTE_REPAIR_FILL_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # The database is written before extraction, which drops the router's
  # patches.
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_1_fill.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
  }
  return $touched
}

# Legalize the changed cells alone: every other cell is locked meanwhile and
# gets its own status back after. The check of the whole placement is left out
# while new cells still stand where repair put them.
proc eco_place {changed max_displacement {check 1}} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement -max_displacement $max_displacement} message]
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    error $message
  }
  if {$check} {
    check_placement -verbose
  }
}

# Placement of the changed cells
# A new cell in a row full of other cells finds no gap within reach of its
# place, so the fill is cleared further around the changed cells and the
# placement tried again. A new buffer with no row within reach at all, such as
# one that repair put midway along a side channel in the top's fifth ECO trial,
# is taken out again, and its net keeps the loads it had. Returns the changed
# cells that stay.
proc eco_place_changed {changed room max_displacement before label} {
  while 1 {
    utl::teeStringBegin
    set failed [catch {eco_place $changed $max_displacement} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $changed
    }
    if {$room < $max_displacement} {
      set room [expr {min(3 * $room, $max_displacement)}]
      utl::report "$label: placement failed, [eco_make_room $changed $room] more fill cells removed within $room um"
      continue
    }
    set unplaced [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log]
    set names [lmap inst $changed {$inst getName}]
    set removed [eco_remove_new_buffers [lmap {line name} $unplaced {set name}] $before]
    if {![llength $removed]} {
      error $message
    }
    utl::warn FLW 976 "$label: [llength $removed] new buffers found no row within reach and were taken out again: $removed"
    set changed {}
    foreach name $names {
      if {$name ni $removed} {
        lappend changed [[ord::get_db_block] findInst $name]
      }
    }
  }
}

# Pins of a net, sorted
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Pins of every signal net
proc eco_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set connections [$net getName] [eco_net_pins $net]
  }
  return $connections
}

# Nets whose pins changed against the snapshot, or that join a touched cell.
# Besides new and resized cells, this takes in pin swaps and the loads that a
# clone or buffer took over.
proc eco_changed_nets {connections touched} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [eco_net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc eco_destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Output ports over the slew limit get repeaters at most the given spacing
# apart on the line from their drivers, the last one beside the port. Returns
# one line for each port.
proc repeat_slow_ports {cell spacing prefix} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slow_ports [dict create]
  foreach line [split $slew_report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> name slew]
        && [llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "output"} {
      dict set slow_ports $name $slew
    }
  }
  set repeaters 0
  set lines {}
  dict for {name slew} $slow_ports {
    set bterm [[ord::get_db_block] findBTerm $name]
    set driver [[$bterm getNet] getFirstOutput]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set length [ord::dbu_to_microns [expr {abs($port_x - $driver_x) + abs($port_y - $driver_y)}]]
    set count [expr {int(ceil($length / $spacing))}]
    # Each repeater goes in between the driver and the one before it.
    for {set i 0} {$i < $count} {incr i} {
      set share [expr {double($i) / $count}]
      set x [ord::dbu_to_microns [expr {round($port_x + ($driver_x - $port_x) * $share)}]]
      set y [ord::dbu_to_microns [expr {round($port_y + ($driver_y - $port_y) * $share)}]]
      insert_buffer -buffer_cell $cell -net [get_nets [[$driver getNet] getName]] \
        -location [list $x $y] -buffer_name ${prefix}_[incr repeaters] -net_name ${prefix}_net_$repeaters
    }
    lappend lines [format "%s at %s ps gets %d repeaters over %.0f um" $name $slew $count $length]
  }
  return $lines
}

# Repair margins at the partition boundary
# Flat timing reads the partitions' boundary paths worse than their timing
# views: setup by up to 30 ps (partition_mu_shift[1] to u_sa3's configuration
# register in the top's third ECO trial), and hold on the core inputs at FF by
# 5 ps in func and 25 ps in shift, where the mean arrival of every register,
# the partitions' included, lies 20 ps earlier. So repair gives the
# partitions' clock pins more setup uncertainty and the core inputs a lower
# minimum input delay, and takes both back before its figures. The ready
# inputs of the beam and delay ports get less than the sample inputs, because
# their paths also carry most of the port budget's setup (a 35 ps margin cost
# the path from dly_ready 72 ps and left it at -20.9 ps in the top's fourth
# ECO trial). The scan inputs of core_clk's chains take the sample inputs'
# margin, since the shift mode's earlier mean arrival left the top's sixth ECO
# trial at -3.6 ps of flat hold from scan_in[8]. The scripts that call these
# read the top's functional constraints, in which scan_en is free.
proc boundary_inputs {} {
  return [concat [get_ports {s_axis_sa*_tdata* s_axis_sa*_tvalid s_axis_sa*_tuser m_axis_beam_tready dly_ready}] \
    [core_scan_inputs]]
}

# Scan inputs of the chains on core_clk, by the flow's list of chains
proc core_scan_inputs {} {
  set other_bits {}
  foreach {clock bit} $::env(SCAN_CHAINS) {
    if {$clock ne "core_clk"} {
      lappend other_bits $bit
    }
  }
  set ports {}
  foreach port [get_ports -quiet scan_in*] {
    if {[regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit] && $bit ni $other_bits} {
      lappend ports $port
    }
  }
  return $ports
}

proc boundary_clock_pins {} {
  return [lmap iterm [block_clock_pins] {get_pins [iterm_name $iterm]}]
}

# The pins keep the clock's hold uncertainty, which a setup uncertainty set
# on a pin would otherwise replace with none.
proc set_boundary_margins {setup_uncertainty sample_hold_margin ready_hold_margin constraints_file} {
  set_clock_uncertainty -setup $setup_uncertainty [boundary_clock_pins]
  set_clock_uncertainty -hold [clock_uncertainty $constraints_file hold] [boundary_clock_pins]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$sample_hold_margin}] \
    [concat [get_ports {s_axis_sa*_tdata* s_axis_sa*_tvalid s_axis_sa*_tuser}] [core_scan_inputs]]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$ready_hold_margin}] \
    [get_ports {m_axis_beam_tready dly_ready}]
}

# The constraints' own figures again: the clock's uncertainty and 0 ps.
# unset_clock_uncertainty stops on an error of its own here, so the pins get
# the clock's figure from the constraints.
proc clear_boundary_margins {constraints_file} {
  set_clock_uncertainty -setup [clock_uncertainty $constraints_file setup] [boundary_clock_pins]
  set_clock_uncertainty -hold [clock_uncertainty $constraints_file hold] [boundary_clock_pins]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [boundary_inputs]
}

# Violations in a router report, or -1 when the router wrote none
proc route_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set stream [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $stream]]]
  close $stream
  return $count
}

# Violations in a router report, each as its net names and box in DBU
proc route_violation_list {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set violations {}
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set names {}
    foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend violations [list $names {*}$box]
  }
  if {[llength $violations] != [route_violations $report]} {
    error "$report: [route_violations $report] violations, [llength $violations] of them with a box"
  }
  return $violations
}

# Violations that detailed routing leaves tend to stay through its further
# iterations: every top so far held its last few beside a partition's edge
# for tens of iterations. In each round the cells with a pin on a named net
# within reach of a violation move along their row by a few sites, which
# gives their pins other access points and their nets a new global route,
# and the wires of those nets and of the named nets are routed again.
# Returns the violations left.
proc eco_clear_violations {report arguments rounds reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [route_violation_list $report]
    if {![llength $violations]} {
      return 0
    }
    global_route -start_incremental
    set nets [dict create]
    set moved {}
    foreach violation $violations {
      lassign $violation names x0 y0 x1 y1
      if {![llength $names]} {
        utl::warn FLW 949 "Violation at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] um names no net and stays"
      }
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "$report names net $name, which the database does not hold"
        }
        dict set nets $name $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set box [$inst getBBox]
          if {[$inst getName] in $moved || [$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach
              || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
            continue
          }
          if {[eco_shift_cell $inst [expr {4 * $round}]] == 0} {
            continue
          }
          lappend moved [$inst getName]
          foreach pin [$inst getITerms] {
            set other [$pin getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
              dict set nets [$other getName] $other
            }
          }
        }
      }
    }
    utl::info FLW 948 "Violation round $round: [llength $violations] violations, [llength $moved] cells moved, [eco_destroy_wires [dict values $nets]] nets to route again"
    global_route -end_incremental
    eco_detailed_route $arguments
  }
  return [route_violations $report]
}

# A cell moved along its row by the fewest sites, up to the given number, to
# a place that no other cell but fill holds; the fill there is removed (the
# flow fills again after routing). Blocks and fixed cells stay. Returns the
# move in sites, 0 where the cell stays.
proc eco_shift_cell {inst max_sites} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  set box [$inst getBBox]
  set row "NULL"
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq "NULL"} {
    return 0
  }
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set x0 [expr {[$box xMin] - $max_sites * $site}]
  set x1 [expr {[$box xMax] + $max_sites * $site}]
  set blockers {}
  set spacers {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[[$other getMaster] getType] eq "CORE_SPACER"} {
      lappend spacers $other
    } else {
      lappend blockers [list [$other_box xMin] [$other_box xMax]]
    }
  }
  set width [$box getDX]
  for {set step 1} {$step <= $max_sites} {incr step} {
    foreach sign {1 -1} {
      set left [expr {[$box xMin] + $sign * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < [$row_box xMin] || $right > [$row_box xMax]} {
        continue
      }
      set free 1
      foreach span $blockers {
        if {[lindex $span 1] > $left && [lindex $span 0] < $right} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      foreach spacer $spacers {
        set spacer_box [$spacer getBBox]
        if {[$spacer_box xMax] > $left && [$spacer_box xMin] < $right} {
          odb::dbInst_destroy $spacer
        }
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $sign * $step * $site}] $y
      return [expr {$sign * $step}]
    }
  }
  return 0
}

# Detailed routing of the nets without wires. The router can stop with
# DRT-1231 on a pin without an access point on a net that was not touched,
# after any of its iterations. In the clean make signoff's route repair it met
# the same pin again after that pin's net was routed anew, so rerouting the
# net alone does not cure it. In each further round the cell that owns a named
# pin is moved along its row by a few sites, which changes where its pins meet
# the routing tracks, and the wires of all its nets are destroyed. A last round
# destroys every signal wire and routes the whole block on its global route
# guides.
proc eco_detailed_route {arguments} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    # The error that reaches Tcl holds only the message's number, so the pins
    # are read from the router's log lines.
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    if {$round == 4} {
      break
    }
    if {$round == 3} {
      set nets {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      utl::warn FLW 953 "DRT-1231 again: every signal wire is destroyed and the block routed anew on its guides"
      eco_destroy_wires $nets
      continue
    }
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $log] {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
        continue
      }
      set inst [$iterm getInst]
      set shift [eco_shift_cell $inst 8]
      utl::warn FLW 952 "DRT-1231 on $name: [$inst getName] moved by $shift sites along its row"
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {![dict size $nets]} {
      error "DRT-1231 names no net or pin that the database holds: [regexp -all -inline -line {.*DRT-1231.*} $log]"
    }
    utl::warn FLW 951 "DRT-1231: rerouting [dict size $nets] more nets"
    eco_destroy_wires [dict values $nets]
  }
  error "detailed routing still stops with DRT-1231 after every signal wire was routed anew"
}

# Cells added, resized and moved against the snapshot, written to the report
# and checked against the rules: at most 4% of the base's instances touched,
# no move over 2 um, no cell removed, macros and supply wiring in place, and
# setup met at the slow corner.
proc eco_report {before grid before_figures after_figures report_file} {
  set block [ord::get_db_block]
  set limit_share 4.0
  set limit_move 2.0

  set base_cells 0
  dict for {name entry} $before {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {$master ne "NULL" && ![string match CORE_SPACER [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
      incr base_cells
    }
  }

  set added {}
  set resized {}
  set moved {}
  set worst_move 0.0
  set macros_moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[is_physical $inst]} {
      continue
    }
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized "$name $master [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      set move [expr {[um [expr {abs($new_x - $x)}]] + [um [expr {abs($new_y - $y)}]]}]
      set worst_move [expr {max($worst_move, $move)}]
      lappend moved [format "%s %.3f" $name $move]
      if {[[$inst getMaster] isBlock]} {
        lappend macros_moved $name
      }
    }
  }
  set removed {}
  dict for {name entry} $before {
    if {![dict exists $present $name]} {
      set master [[ord::get_db] findMaster [lindex $entry 0]]
      if {$master eq "NULL" || [$master getType] ne "CORE_SPACER"} {
        lappend removed $name
      }
    }
  }

  set touched [dict create]
  foreach entry [concat $added $resized $moved] {
    dict set touched [lindex $entry 0] 1
  }
  set share [expr {100.0 * [dict size $touched] / $base_cells}]

  set stream [open $report_file w]
  puts $stream "ECO of [$block getName]"
  puts $stream ""
  puts $stream [format "%-28s %10s %10s" figure before after]
  foreach key [dict keys $after_figures] {
    puts $stream [format "%-28s %10s %10s" $key [dict get $before_figures $key] [dict get $after_figures $key]]
  }
  puts $stream ""
  puts $stream [format "instances of the base %d, added %d, resized %d, moved %d, removed %d" \
    $base_cells [llength $added] [llength $resized] [llength $moved] [llength $removed]]
  puts $stream [format "touched %d, %.2f%% (at most %.0f%%), largest move %.3f um (at most %.1f um)" \
    [dict size $touched] $share $limit_share $worst_move $limit_move]
  foreach {title entries} [list added $added resized $resized "moved (um)" $moved removed $removed] {
    puts $stream ""
    puts $stream "$title:"
    foreach entry $entries {
      puts $stream "  $entry"
    }
  }
  close $stream

  utl::report [format "ECO: added %d, resized %d, moved %d of %d instances, %.2f%% touched, largest move %.3f um" \
    [llength $added] [llength $resized] [llength $moved] $base_cells $share $worst_move]

  set failures {}
  if {$share > $limit_share} {
    lappend failures [format "%.2f%% of the instances touched, over %.0f%%" $share $limit_share]
  }
  if {$worst_move > $limit_move} {
    lappend failures [format "a cell moved %.3f um, over %.1f um" $worst_move $limit_move]
  }
  if {[llength $removed]} {
    lappend failures "[llength $removed] cells removed, such as [lrange $removed 0 4]"
  }
  if {[llength $macros_moved]} {
    lappend failures "macros moved: $macros_moved"
  }
  if {[eco_grid_signature] ne $grid} {
    lappend failures "the supply wiring changed"
  }
  if {[dict get $after_figures setup_worst] < 0.0} {
    lappend failures [format "setup slack %.1f ps at %s" [dict get $after_figures setup_worst] [lindex $::env(CORNERS) 0]]
  }
  foreach failure $failures {
    utl::report "ECO: FAIL: $failure"
  }
  if {[llength $failures]} {
    error "the ECO breaks its rules (see $report_file)"
  }
}

# Drivers of the nets over the slew limit, each sized up to the next drive of
# its family and threshold, a few rounds until none is left
proc eco_size_up_drivers {} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach corner $::env(CORNERS) {
      sta::redirect_string_begin
      report_check_types -max_slew -violators -corner $corner
      set report [sta::redirect_string_end]
      foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} {
          continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    set changed 0
    foreach inst_name [dict keys $drivers] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      lassign [family_drives [[$inst getMaster] getName]] drives drive pattern
      set next ""
      set next_drive 0
      dict for {cell_drive name} $drives {
        if {$cell_drive > $drive && ($next eq "" || $cell_drive < $next_drive)} {
          set next $name
          set next_drive $cell_drive
        }
      }
      if {$next ne ""} {
        replace_cell $inst_name $next
        incr resized
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $resized
}

# Detours round the partition row
# A net from the north channel to the south channel outside the top region
# runs the length of a channel beside a partition, where no row holds a
# repeater. 161 um of M7 there read 82 to 157 ps in the top's sixth ECO trial,
# the worst with 19 fF of coupling to its neighbours, and alone on M7 such a
# net reads 70 to 84 ps. Every such net over the given slew gets a repeater
# chain along its own channel to the top region, through the top region clear
# of its macros, and along the far channel to its loads. The channels at the
# die's edges are left alone, since their M5 wires read about 63 ps.
# A detour costs its path about the given delay for each um of its length (a
# repeated line of the given cell): the fifth start's route repair led the net
# to stream_enable[1]'s data input (161 ps, +174.8 ps of setup slack) round by
# 410 um, and that path ended at -14.1 ps. So where a net's worst setup slack
# is less than that cost, a net whose far end reads at most straight_slew stays
# straight, and a slower one gets its repeaters of the fast cell. Returns one
# line for each net.
proc eco_detour_channels {cell spacing slew straight_slew delay_per_um fast_cell prefix} {
  set block [ord::get_db_block]
  set partitions [lsort -real -index 0 [lmap name $::partitions {
    set box [[$block findInst $name] getBBox]
    lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $coordinate}
  }]]
  set row_bottom [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]]
  set row_top [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]
  set row_west [lindex $partitions 0 0]
  set row_east [lindex $partitions end 2]
  set region {0 0}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    if {[lindex $east 0] - [lindex $west 2] > [lindex $region 1] - [lindex $region 0]} {
      set region [list [lindex $west 2] [lindex $east 0]]
    }
  }
  lassign $region region_west region_east
  set core [$block getCoreArea]
  set channel_y [dict create \
    north [expr {($row_top + [ord::dbu_to_microns [$core yMax]]) / 2}] \
    south [expr {($row_bottom + [ord::dbu_to_microns [$core yMin]]) / 2}]]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $::partitions} {
      set box [$inst getBBox]
      lappend macros [list [expr {[ord::dbu_to_microns [$box xMin]] - 2}] [expr {[ord::dbu_to_microns [$box yMin]] - 2}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + 2}] [expr {[ord::dbu_to_microns [$box yMax]] + 2}]]
    }
  }

  # Nets whose driver stands on the other side of the row from loads over the
  # given slew
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [eco_pin_place $driver $row_bottom $row_top] driver_x driver_y driver_side
    if {$driver_side eq "row"} {
      continue
    }
    set loads {}
    set xs [list $driver_x]
    foreach iterm [$net getITerms] {
      lassign [eco_pin_place $iterm $row_bottom $row_top] x y side
      if {$iterm ne $driver && $side ne "row" && $side ne $driver_side} {
        lappend loads [list $iterm $x]
        lappend xs $x
      }
    }
    set outside [llength $loads]
    foreach x $xs {
      if {($x > $region_west && $x < $region_east) || $x < $row_west || $x > $row_east} {
        set outside 0
      }
    }
    if {!$outside} {
      continue
    }
    set load_slew [tcl::mathfunc::max {*}[lmap load $loads {get_property [get_pins [iterm_name [lindex $load 0]]] slew_max}]]
    if {$load_slew > $slew} {
      dict set nets [$net getName] [list $driver $driver_x $driver_side $loads [format %.1f $load_slew]]
    }
  }

  set lines {}
  dict for {net_name detour} $nets {
    lassign $detour driver driver_x driver_side loads load_slew
    set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
    set near_y [dict get $channel_y $driver_side]
    set far_y [dict get $channel_y $far_side]
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]

    # The climb through the top region keeps clear of its macros, and of the
    # crowded rows beside the partitions.
    set step [expr {$driver_x < $region_west ? 0.5 : -0.5}]
    set climb_x [expr {$driver_x < $region_west ? $region_west + 6 : $region_east - 6}]
    while {[eco_crosses_macro $climb_x $far_y $near_y $macros]} {
      set climb_x [expr {$climb_x + $step}]
      if {$climb_x <= $region_west || $climb_x >= $region_east} {
        error "no way through the top region for $net_name"
      }
    }

    # Repeaters at even steps along the way, placed from the loads back
    set legs [list [expr {abs($load_x - $climb_x)}] [expr {abs($near_y - $far_y)}] [expr {abs($climb_x - $driver_x)}]]
    set length [tcl::mathop::+ {*}$legs]
    # An unconstrained net reads no slack and is led round.
    set slack [get_property [get_pins [iterm_name $driver]] slack_max]
    set cost [expr {$delay_per_um * $length}]
    set repeater $cell
    if {[string is double -strict $slack] && $slack < $cost} {
      if {$load_slew <= $straight_slew} {
        lappend lines [format "%s at %s ps stays straight: %.1f ps of setup slack, %.0f ps for %.0f um round the top region" \
          $net_name $load_slew $slack $cost $length]
        continue
      }
      set repeater $fast_cell
    }
    set segments [expr {int(ceil($length / $spacing))}]
    set load_pins [lmap load $loads {get_pins [iterm_name [lindex $load 0]]}]
    for {set i 1} {$i < $segments} {incr i} {
      set along [expr {$length * $i / $segments}]
      if {$along <= [lindex $legs 0]} {
        set x [expr {$load_x + ($climb_x - $load_x) * $along / [lindex $legs 0]}]
        set y $far_y
      } elseif {$along <= [lindex $legs 0] + [lindex $legs 1]} {
        set x $climb_x
        set y [expr {$far_y + ($near_y - $far_y) * ($along - [lindex $legs 0]) / [lindex $legs 1]}]
      } else {
        set x [expr {$climb_x + ($driver_x - $climb_x) * ($along - [lindex $legs 0] - [lindex $legs 1]) / [lindex $legs 2]}]
        set y $near_y
      }
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $load_pins -location [list $x $y] \
        -buffer_name $prefix -net_name ${prefix}_net]
      set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
    }
    lappend lines [format "%s at %s ps goes round through the top region at x %.1f um: %.0f um, %d repeaters %s" \
      $net_name $load_slew $climb_x $length [expr {$segments - 1}] $repeater]
  }
  return $lines
}

# A pin's place in um and its side of the partition row: north, south or row
proc eco_pin_place {iterm row_bottom row_top} {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side row
  if {$y > $row_top} {
    set side north
  } elseif {$y < $row_bottom} {
    set side south
  }
  return [list $x $y $side]
}

proc eco_crosses_macro {x y0 y1 macros} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $macros {
    lassign $box west south east north
    if {$x > $west && $x < $east && $high > $south && $low < $north} {
      return 1
    }
  }
  return 0
}
