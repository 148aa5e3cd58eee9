# Floorplan and scan targets on a placed database; exits non-zero on a miss

set level $::env(DESIGN_NAME)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set misses 0

proc miss {message} {
  global misses
  incr misses
  puts "MISS: $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# Cells, taps and macros over the core. The outline is sized for 56% after
# the tree and final repair, which add several points after placement.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Utilization %.1f%% of %.0f um2" $utilization $core_area]
if {$level eq "dbf_subarray" && ($utilization < 46.0 || $utilization > 60.0)} {
  miss [format "utilization %.1f%% is not near 56%%" $utilization]
}

# Routing layers
set top_layer [dict get {dbf_subarray M6 dbf_top M7} $level]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set tech [[ord::get_db] getTech]
set top_routing_level [[$tech findLayer $top_layer] getRoutingLevel]

# Pins
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  if {$kind in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$level eq "dbf_subarray" && $layer ne "M6"} {
          miss "supply pin $name on $layer, not M6"
        }
      }
    }
    continue
  }
  set placed [llength [$bterm getBPins]]
  if {!$placed} {
    miss "pin $name is not placed"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing_level} {
        miss "pin $name on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
  if {$level eq "dbf_subarray"} {
    set wanted [expr {[string match s_axis_* $name] ? "south" : "north"}]
  } elseif {[regexp {^s_axis_sa(\d)_} $name]} {
    set wanted south
  } elseif {[string match m_axis_beam_* $name] || [string match dly_* $name] || $name in {core_clk ctl_clk}} {
    set wanted north
  } else {
    set wanted west
  }
  if {[pin_edge $bterm] ne $wanted} {
    miss "pin $name is on [pin_edge $bterm], not $wanted"
  }
}

# Macros
proc keep_out_clear {inst halo_x halo_y} {
  global block
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}]
  set y1 [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}]
  set x2 [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}]
  set y2 [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

if {$level eq "dbf_subarray"} {
  source [file join [file dirname [info script]] subarray macro_roles.tcl]
  dict for {side roles} $::macro_columns {
    set previous_top -1
    dict for {role spec} $roles {
      lassign $spec master_name pattern
      set inst [find_role_macro $block $master_name $pattern]
      set box [$inst getBBox]
      set orientation [$inst getOrient]
      if {$orientation ne [dict get $::macro_orientation $side]} {
        miss "$role [$inst getName] is $orientation, not [dict get $::macro_orientation $side]"
      }
      if {$side eq "west" && [$box xMin] != [$core xMin]} {
        miss "$role [$inst getName] is not against the west core edge"
      }
      if {$side eq "east" && [$box xMax] != [$core xMax]} {
        miss "$role [$inst getName] is not against the east core edge"
      }
      if {$role in $::macro_north_roles && [$box yMax] != [$core yMax]} {
        miss "$role [$inst getName] is not against the north core edge"
      }
      if {[$box yMin] <= $previous_top} {
        miss "$role [$inst getName] is out of order in the $side column"
      }
      set previous_top [$box yMax]
      if {![keep_out_clear $inst $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]} {
        miss "$role [$inst getName] has rows inside its keep-out"
      }
    }
  }
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbf_subarray"} {
      lappend partitions [list [[$inst getBBox] xMin] [$inst getName]]
    }
  }
  set order [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  if {$order ne {u_sa0 u_sa1 u_sa2 u_sa3}} {
    miss "partitions from west to east are $order"
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 3.0) > 0.02} {
    miss [format "die is %.3f:1, not 3:1" $ratio]
  }
  set region_x1 [[[$block findInst u_sa1] getBBox] xMax]
  set region_x2 [[[$block findInst u_sa2] getBBox] xMin]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "dbf_subarray"} {
      set box [$inst getBBox]
      if {[$box xMin] < $region_x1 || [$box xMax] > $region_x2 || [$box yMax] > [$die yMax] / 2} {
        miss "[$inst getName] is outside the south half of the top region"
      }
      if {![keep_out_clear $inst $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]} {
        miss "[$inst getName] has rows inside its keep-out"
      }
    }
  }
  foreach name {core_clk ctl_clk} {
    set x [ord::microns_to_dbu [pin_x [$block findBTerm $name]]]
    if {$x < $region_x1 || $x > $region_x2} {
      miss "clock pin $name is not over the top region"
    }
  }
  set channel_bottom [[[$block findInst u_sa0] getBBox] yMax]
  foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]] && [llength [$bterm getBPins]]} {
      if {[[[lindex [$bterm getBPins] 0] getBBox] yMin] < $channel_bottom} {
        miss "scan pin [$bterm getName] is not beside the north channel"
      }
    }
  }
  foreach k {0 1 2 3} {
    set box [[$block findInst u_sa$k] getBBox]
    foreach bterm [$block getBTerms] {
      if {[string match "s_axis_sa${k}_*" [$bterm getName]]} {
        set x [ord::microns_to_dbu [pin_x $bterm]]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          miss "pin [$bterm getName] is not under u_sa$k"
        }
      }
    }
  }
}

# Scan
# Placement buffers scan_en, so each test enable is traced back through
# buffers to the port. Its buffer trees reach 40 levels at the 72 ps slew
# target.
proc from_port {net port_net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    miss "[$inst getName] is a plain flip-flop ($master_name)"
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {![from_port [[$inst findITerm SE] getNet] $scan_net]} {
      miss "scan flop [$inst getName] has SE off scan_en"
    }
  }
  if {[string match ICG* $master_name] && ![from_port [[$inst findITerm SE] getNet] $scan_net]} {
    miss "clock gate [$inst getName] has SE off scan_en"
  }
}
puts "Scan flops $scan_flops"
if {$scan_flops == 0} {
  miss "no scan flops"
}

# Scan chains
# Each chain is traced back from its scan_out pin, through the buffers that
# repair adds, from QN to SI until it reaches scan_in.
proc driver_through_buffers {net start_net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {$net eq $start_net ? "scan_in" : "NULL"}]
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set lengths {}
set on_chain {}
set chains [expr {$level eq "dbf_subarray" ? {0 1} : {}}]
foreach c $chains {
  set in_net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set source [driver_through_buffers $out_net $in_net]
  set length 0
  set last ""
  while {$source ni {NULL scan_in}} {
    if {[[$source getMTerm] getName] ne "QN" ||
        ![string match SDF* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set flop [$source getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      miss "scan chain $c meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $c
    if {$last eq ""} {
      set last [$flop getName]
    }
    incr length
    set source [driver_through_buffers [[$flop findITerm SI] getNet] $in_net]
  }
  if {$source ne "scan_in"} {
    miss "scan chain $c is broken after $length flops from scan_out\[$c\]"
  }
  if {[string match *sync_stage1* $last]} {
    miss "scan chain $c ends on the synchronizer stage $last"
  }
  lappend lengths $length
  puts "Scan chain $c: $length flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} {
  miss "scan chains of $lengths flops are not balanced"
}
if {[llength $chains] && [dict size $on_chain] != $scan_flops} {
  miss "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}

if {$misses} {
  puts "Floorplan check: $misses misses"
  exit 1
}
puts "Floorplan check: clean"
