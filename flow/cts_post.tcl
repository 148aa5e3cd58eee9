# Macro clock pins onto the register tree, then timing repair against the tree

source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]

# Nets of the tree below root that clock at least one register, each with the
# buffer that drives it
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [clock_buffer [$driver getInst]]} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

proc nearest_net {candidates iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# One threshold on the clock paths
# The builder's repair of long clock wires picks buffers of any threshold, and
# an SLVT chain on ctl_clk's root scaled so differently from the LVT tree that
# a crossing missed hold by 122 ps at FF. Each gets its LVT twin, after every
# buffer of ours and of the wire repair is in.
proc clock_buffers_to_lvt {} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|R)$} $master_name -> stem flavor]} {
      continue
    }
    if {[clock_port [[$inst findITerm A] getNet]] eq ""} {
      continue
    }
    set twin [$db findMaster ${stem}L]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  utl::info FLW 936 "Clock tree: $swapped clock path buffers swapped to LVT"
}

# Clock gates one level above the register leaves
# The tree builder clocks the gates from a shallow tree of their own, so gated
# registers came out 40 to 140 ps before the free ones. From the level above
# the leaves, a gate and its two-level subtree end near the leaf latency. Each
# gate stays in the tree of its own clock.
set moved_gates 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend clock_ports $port
    }
  }
}
foreach port $clock_ports {
  set clock_root [$port getNet]
  set branches {}
  foreach leaf [register_leaves $clock_root] {
    set branch [[[lindex $leaf 1] findITerm A] getNet]
    set driver [$branch getFirstOutput]
    if {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
      dict set branches [$branch getName] [list $branch [$driver getInst]]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[clock_port [$clock_pin getNet]] ne [$port getName]} {
      continue
    }
    set branch [nearest_net [dict values $branches] $clock_pin]
    if {$branch ne "NULL"} {
      $clock_pin disconnect
      $clock_pin connect $branch
      incr moved_gates
    }
  }
}

# Buffers of the gates' own tree that now drive nothing
set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![clock_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed_buffers
      set changed 1
    }
  }
}
utl::info FLW 923 "Clock tree: $moved_gates clock gates moved above the register leaves, $removed_buffers buffers removed"

# Macro clock pins
# Each macro gets a leaf buffer of its own beside its clock pins, driven from
# the branch above the nearest register leaf, so that it is clocked at the leaf
# level. Hung on a register leaf directly, two 25 fF macro pins slowed that
# leaf's far flops to 122 ps at TT.
set macro_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set macro_groups {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_groups [list $inst_name $net_name] $pin_name
}
dict for {key pin_names} $macro_groups {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pin_names 0]]
  set root [$block findNet $net_name]
  set leaf [nearest_net [register_leaves $root] $first]
  set branch $root
  if {$leaf ne "NULL"} {
    set branch [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_[$inst getId]]
  set net [odb::dbNet_create $block clknet_macro_[$inst getId]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  lassign [$first getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 922 "Clock tree: $inst_name ([join $pin_names {, }]) on [$buffer getName] from [$branch getName]"
}
global_connect

# Latency balancing
# This stage has both corners loaded, and a pin's early arrival comes from the
# fast one, so we balance the late arrivals at the slow corner. A delay buffer
# adds about 20 ps there, and a difference under half of that is left.
set ::delay_step 20.0
set ::delay_buffers 0

# A delay buffer between a net and some of its loads
proc insert_delay {driver_net loads name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]

# Builder's delay buffers
# The tree builder balances a block by its view's insertion delay before the
# SRAMs and clock gates move, with delay buffers on both branches. We take them
# out and balance against the tree as it now is.
if {[llength [env_var_or_empty CTS_TREE_BLOCKS]]} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 932 "Clock tree: $removed delay buffers of the tree builder removed"
}

# Clock port buffers
# The SDC drives each clock port with a BUFx2, and the wire from the port to
# the tree's root reached 129 to 150 ps of slew behind it. A tree buffer beside
# the port takes that wire.
if {[env_var_equals CTS_PORT_BUFFERS 1]} {
  set port_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  foreach port $clock_ports {
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port_[$port getName]]
    set net [odb::dbNet_create $block clknet_port_[$port getName]]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
}

# Long clock wires
# The leaves that the builder gives the blocks sit up to 135 um from the block
# pins, and the delay buffers at the far end took 88 ps of slew in this
# stage's estimate and 150 ps once routed. Every clock wire longer than
# CTS_MAX_WIRE_LENGTH gets repeaters before we measure anything.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty CTS_MAX_WIRE_LENGTH]} {
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
}
clock_buffers_to_lvt
estimate_parasitics -placement

# Loads of a tree net, each with the net that it passes the clock on to
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output NULL
    if {[clock_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master_name]} {
      set output [[$inst findITerm GCLK] getNet]
    }
    lappend children $iterm $output
  }
  return $children
}

proc reaches_block {net block_pins} {
  global reach_memo
  set key [$net getName]
  if {[info exists reach_memo($key)]} {
    return $reach_memo($key)
  }
  set found 0
  foreach {iterm output} [clock_children $net] {
    if {$iterm in $block_pins || ($output ne "NULL" && [reaches_block $output $block_pins])} {
      set found 1
      break
    }
  }
  set reach_memo($key) $found
  return $found
}

# Where the register tree leaves the blocks' paths: on every net that leads to
# a block, the loads that lead to none, grouped by net
proc register_branch_points {net block_pins} {
  global reach_memo
  if {![reaches_block $net $block_pins]} {
    return {}
  }
  set points {}
  set loads {}
  foreach {iterm output} [clock_children $net] {
    if {$iterm in $block_pins} {
      continue
    }
    if {$output ne "NULL" && [reaches_block $output $block_pins]} {
      lappend points {*}[register_branch_points $output $block_pins]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    lappend points [list $net $loads]
  }
  return $points
}

# Late branches
# The builder joins leaf clusters in the far channels to the nearest branch of
# its last level, up to 240 um away, and the repeaters that these wires need
# come after its balancing. stream_enable's registers, in the south channel
# under u_sa0, ended 131 ps after the mean that way, and no tree net near them
# was earlier. A branch whose registers are late as a whole now loses the
# repeaters above it and hangs from the level of its own path that brings them
# nearest the mean, through repeaters of its own along the channels. We try
# each level on the estimate, since the repeaters' delay depends on the route.
set ::block_pins [block_clock_pins]
set ::block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::block_boxes [$inst getBBox]
  }
}

# The input of the first buffer above a unit whose net feeds nothing but the
# unit, the branch below it and other late units
proc branch_head {iterm late} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      return $iterm
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && $load ne $iterm && ![dict exists $late $load]} {
        return $iterm
      }
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc subtree_registers {net} {
  set pins {}
  foreach {iterm output} [clock_children $net] {
    if {$output ne "NULL"} {
      lappend pins {*}[subtree_registers $output]
    } elseif {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Late arrival of each register clock pin of a clock, by its iterm, since
# escaped names do not find their pins again
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc subtree_deviation {net arrivals mean} {
  set total 0.0
  set count 0
  foreach iterm [subtree_registers $net] {
    if {[dict exists $arrivals $iterm]} {
      set total [expr {$total + [dict get $arrivals $iterm]}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$total / $count - $mean}]
}

# A point inside a block or macro moves just past its nearest edge, into the
# channel beside it.
proc channel_point {x y} {
  set margin 500
  foreach box $::block_boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]
  return [list $x $y]
}

proc inside_blocks {x y} {
  set count 0
  foreach box $::block_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      incr count
    }
  }
  return $count
}

# Repeaters from a net's driver to a load, at most max_length apart along the
# L of the two that crosses fewer blocks, the first beside the driver or one
# step away from it
proc repeater_chain {from_net target max_length beside prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  lassign [[[$from_net getFirstOutput] getInst] getLocation] x0 y0
  lassign [$target getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $max_length)))}]
  set best {}
  set best_crossings inf
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner xc yc
    set points {}
    set crossings [inside_blocks $xc $yc]
    for {set i [expr {$beside ? 0 : 1}]} {$i < $count} {incr i} {
      set along [expr {double($i) * $length / $count}]
      set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
      if {$along <= $first} {
        set f [expr {$first ? $along / $first : 0.0}]
        set x [expr {round($x0 + $f * ($xc - $x0))}]
        set y [expr {round($y0 + $f * ($yc - $y0))}]
      } else {
        set second [expr {$length - $first}]
        set f [expr {($along - $first) / $second}]
        set x [expr {round($xc + $f * ($x1 - $xc))}]
        set y [expr {round($yc + $f * ($y1 - $yc))}]
      }
      incr crossings [inside_blocks $x $y]
      lappend points [list $x $y]
    }
    if {$crossings < $best_crossings} {
      set best $points
      set best_crossings $crossings
    }
  }
  set net $from_net
  set buffers {}
  foreach point $best {
    set name ${prefix}_[incr ::branch_repeaters]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[channel_point {*}$point]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set net $output
  }
  $target disconnect
  $target connect $net
  return $buffers
}

proc remove_chain {buffers target net} {
  $target disconnect
  $target connect $net
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set ::branch_repeaters 0

proc hang_late_branches {clock tolerance max_length} {
  array unset ::reach_memo
  set block [ord::get_db_block]
  set port_net [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set mean [mean_register_latency $clock]
  set arrivals [register_arrivals $clock]

  # Late leaves, merged upwards through nets whose loads are all late
  set late {}
  foreach leaf [register_leaves $port_net] {
    lassign $leaf net buffer
    if {![reaches_block $net $::block_pins] && [subtree_deviation $net $arrivals $mean] > $tolerance} {
      dict set late [$buffer findITerm A] 1
    }
  }
  set heads [lsort -unique [dict keys $late]]
  while {1} {
    set merged [lsort -unique [lmap unit $heads {branch_head $unit $late}]]
    foreach head $merged {
      dict set late $head 1
    }
    if {$merged eq $heads} {
      break
    }
    set heads $merged
  }

  # Each head's repeaters come out, so that its target, the first buffer
  # below that branches or clocks registers, sits on the branching net. The
  # nets above it, up to the port buffer's, are the levels it may hang from.
  set branches {}
  foreach head $heads {
    set anchor [$head getNet]
    set target $head
    while {1} {
      set output [[[$target getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        break
      }
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![clock_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      odb::dbInst_destroy [$target getInst]
      odb::dbNet_destroy $output
      set target [lindex $loads 0]
    }
    $target disconnect
    $target connect $anchor
    lappend branches [list $target $anchor]
  }
  set branches [lmap branch $branches {
    lassign $branch target anchor
    set levels {}
    set net $anchor
    while {![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      lappend levels $net
      if {![clock_buffer [$driver getInst]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $levels]} {
      continue
    }
    list $target $anchor $levels
  }]
  if {![llength $branches]} {
    return
  }

  # Every branch tries its levels from the lowest up, each with and without a
  # repeater beside the level's driver, which is about half a level's delay.
  # All branches try at once, until each one arrives early by more than the
  # tolerance.
  set results {}
  set done {}
  for {set level 0} {1} {incr level} {
    foreach beside {1 0} {
      set trials {}
      foreach branch $branches {
        lassign $branch target anchor levels
        if {$level >= [llength $levels] || [dict exists $done $target]} {
          continue
        }
        set buffers [repeater_chain [lindex $levels $level] $target $max_length $beside clkbuf_branch]
        lappend trials [list $target $anchor $buffers]
      }
      if {![llength $trials]} {
        break
      }
      estimate_parasitics -placement
      set mean [mean_register_latency $clock]
      set arrivals [register_arrivals $clock]
      foreach trial $trials {
        lassign $trial target anchor buffers
        set deviation [subtree_deviation [[[$target getInst] findITerm Y] getNet] $arrivals $mean]
        dict lappend results $target [list $level $beside $deviation]
        remove_chain $buffers $target $anchor
        if {$deviation < -$tolerance} {
          dict set done $target 1
        }
      }
    }
    if {![llength $trials]} {
      break
    }
  }

  set repeaters 0
  foreach branch $branches {
    lassign $branch target anchor levels
    set tried [dict get $results $target]
    set best [lindex $tried 0]
    foreach result $tried {
      if {abs([lindex $result 2]) < abs([lindex $best 2])} {
        set best $result
      }
    }
    lassign $best level beside deviation
    incr repeaters [llength [repeater_chain [lindex $levels $level] $target $max_length $beside clkbuf_branch]]
    utl::info FLW 944 [format "Clock tree: %s hangs from %s, %+.1f ps from the %s mean (tried %s)" \
      [[$target getInst] getName] [[lindex $levels $level] getName] $deviation $clock \
      [join [lmap result $tried {format %+.0f [lindex $result 2]}] " "]]
  }
  estimate_parasitics -placement
  utl::info FLW 945 "Clock tree: [llength $branches] late $clock branches hung higher, $repeaters repeaters"
}

if {[env_var_exists_and_non_empty CTS_BRANCH_TOLERANCE]} {
  foreach clock [all_clocks] {
    hang_late_branches [get_full_name $clock] $::env(CTS_BRANCH_TOLERANCE) \
      [expr {$::env(CTS_MAX_WIRE_LENGTH) * [$block getDbUnitsPerMicron]}]
  }
}

# Hardened blocks against the top's registers
# The latest of the registers and the blocks sets the target, and only what is
# early is delayed. A block's delay goes right in front of its pin, and the
# registers' delay where their tree leaves the blocks' paths, so that it delays
# no block. The first version delayed the registers at the root of the whole
# tree, the blocks with them, and ended with the blocks 84 to 90 ps late. Each
# round measures every side before it inserts anything, since a net that has
# just been cut has no parasitics until the next estimate.

proc balance_blocks {block_pins tolerance} {
  global reach_memo
  set block [ord::get_db_block]
  set port_name [clock_port [[lindex $block_pins 0] getNet]]
  set port_net [[$block findBTerm $port_name] getNet]
  set clock [clock_of_port $port_name]
  set registers [mean_register_latency $clock]
  set target $registers
  foreach iterm $block_pins {
    set target [expr {max($target, [block_latency $iterm])}]
  }
  set inserted 0
  for {set round 0} {$round < 40} {incr round} {
    set early {}
    foreach iterm $block_pins {
      if {$target - [block_latency $iterm] > $tolerance} {
        lappend early $iterm
      }
    }
    set registers_early [expr {$target - $registers > $tolerance}]
    if {!$registers_early && ![llength $early]} {
      break
    }
    if {$registers_early} {
      array unset reach_memo
      set points [register_branch_points $port_net $block_pins]
      utl::info FLW 940 "Clock tree: registers delayed on [llength $points] nets: [join [lmap point $points {[lindex $point 0] getName}] {, }]"
      foreach point $points {
        lassign $point net loads
        insert_delay $net $loads clkbuf_register_delay_[incr ::delay_buffers]
        incr inserted
      }
    }
    foreach iterm $early {
      insert_delay [$iterm getNet] [list $iterm] clkbuf_block_delay_[incr ::delay_buffers]
      incr inserted
    }
    estimate_parasitics -placement
    set registers [mean_register_latency $clock]
  }
  return $inserted
}

proc report_blocks {block_pins stage} {
  set clock [clock_of_port [clock_port [[lindex $block_pins 0] getNet]]]
  set registers [mean_register_latency $clock]
  foreach iterm $block_pins {
    utl::info FLW 933 [format "Clock tree, %s: %s clocks its registers at %.1f ps, the top's registers at %.1f ps" \
      $stage [iterm_name $iterm] [block_latency $iterm] $registers]
  }
}

# The estimate sees the delay buffers where we put them, on the block pins.
# Legalized, they move off the blocks, so we measure again after detailed
# placement and add what is still missing beyond three quarters of a step.
if {[llength $::block_pins]} {
  set inserted [balance_blocks $::block_pins [expr {$::delay_step / 2}]]
  detailed_placement
  estimate_parasitics -placement
  report_blocks $::block_pins placed
  set more [balance_blocks $::block_pins [expr {$::delay_step * 0.75}]]
  if {$more} {
    detailed_placement
    estimate_parasitics -placement
    report_blocks $::block_pins "placed again"
  }
  utl::info FLW 934 "Clock tree: [expr {$inserted + $more}] delay buffers balance the hardened blocks"
}

# Clocks of a fixed phase
# ctl_clk's tree is far smaller than core_clk's, so its registers are clocked
# early and the crossings between the two see the difference as skew. Buffers
# after its port delay the whole tree until its registers' late edge, with the
# divider's late source latency, meets core_clk's.
foreach {clock reference} [env_var_or_empty CTS_MATCHED_CLOCKS] {
  set port_net [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set inserted 0
  for {set round 0} {$round < 40} {incr round} {
    set gap [expr {[mean_register_latency $reference] - [mean_register_latency $clock]}]
    utl::info FLW 925 [format "Clock tree: %s registers clocked %.1f ps before %s registers" $clock $gap $reference]
    if {$gap <= $::delay_step / 2} {
      break
    }
    insert_delay $port_net [$port_net getITerms] clkbuf_${clock}_delay_[incr inserted]
    estimate_parasitics -placement
  }
  utl::info FLW 926 "Clock tree: $inserted delay buffers after the $clock port"
}

# Registers on port paths
# Port budgets count from the mean arrival of a clock's registers, and sign-off
# holds the registers on port paths to 5% of the period around it. Clock gates
# and far leaves left some of them 61 ps late. Each such register, or the clock
# gate above it, moves to the nearby tree net whose arrival brings it closest
# to the mean, and one that is early with no better net gets a delay buffer.
# A net takes no more moved loads once it drives as many as the builder's
# fullest leaves; a leaf that took 33 reached 72 ps of slew in the estimate.
set ::port_net_fanout 20

proc balance_port_registers {clock tolerance radius} {
  array unset ::reach_memo
  set block [ord::get_db_block]
  set port_name [get_full_name [get_property [get_clocks $clock] sources]]
  set mean [mean_register_latency $clock]
  set units [port_units $clock $mean]
  set before [worst_deviation $units]

  # Late units that own their branch move with it: a gate or register far from
  # the tree hangs on a chain of repeaters, which no nearby net can shorten.
  set late {}
  dict for {unit deviations} $units {
    if {[average $deviations] > $tolerance} {
      dict set late $unit 1
    }
  }
  set merged {}
  dict for {unit deviations} $units {
    if {[dict exists $late $unit]} {
      set unit [branch_head $unit $late]
    }
    dict lappend merged $unit {*}$deviations
  }
  set units $merged

  set nets {}
  set loads {}
  foreach inst [$block getInsts] {
    if {![clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [clock_port $net] ne $port_name || [reaches_block $net $::block_pins]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net $x $y [pin_latency [$inst getName]/Y]]
    dict set loads [$net getName] [llength [$net getITerms]]
  }

  set moved 0
  set delayed 0
  set radius_dbu [expr {$radius * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set gate_radius_dbu [expr {$::env(CTS_GATE_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  dict for {unit deviations} $units {
    set deviation [average $deviations]
    if {abs($deviation) <= $tolerance} {
      continue
    }
    # A unit below a clock gate stays there: on another net it would lose or
    # gain the gate's enable. The candidates are all above the gates.
    set current [$unit getNet]
    if {[clock_port $current] ne $port_name} {
      continue
    }
    set driver [[$current getFirstOutput] getInst]
    set current_arrival [pin_latency [$driver getName]/Y]
    lassign [$unit getAvgXY] found x y
    set reach $radius_dbu
    if {[string match ICG* [[[$unit getInst] getMaster] getName]]} {
      set reach $gate_radius_dbu
    }
    # A late unit with no earlier net in reach looks twice as far once: the
    # chain-end register of a scan chain in the north channel above u_sa3
    # stayed 50 ps late with no tree net within 30 um.
    set best NULL
    set best_deviation $deviation
    foreach limit [list $reach [expr {2 * $reach}]] {
      foreach candidate $nets {
        lassign $candidate net net_x net_y arrival
        if {$net eq $current || abs($net_x - $x) + abs($net_y - $y) > $limit
            || [dict get $loads [$net getName]] >= $::port_net_fanout} {
          continue
        }
        set predicted [expr {$deviation + $arrival - $current_arrival}]
        if {abs($predicted) < abs($best_deviation) - $tolerance / 3.0} {
          set best $net
          set best_deviation $predicted
        }
      }
      if {$best ne "NULL" || $deviation < 0} {
        break
      }
    }
    if {$best ne "NULL"} {
      $unit disconnect
      $unit connect $best
      dict incr loads [$best getName]
      incr moved
    } elseif {$deviation < -$tolerance} {
      insert_delay $current [list $unit] clkbuf_port_delay_[incr ::delay_buffers]
      incr delayed
    }
  }
  estimate_parasitics -placement
  set registers 0
  dict for {unit deviations} $units {
    incr registers [llength $deviations]
  }
  set after [worst_deviation [port_units $clock [mean_register_latency $clock]]]
  utl::info FLW 937 [format "Clock tree: %s port registers %d, worst %+.1f ps from the mean before, %+.1f after; %d moved, %d delayed" \
    $clock $registers $before $after $moved $delayed]
}

if {[env_var_exists_and_non_empty CTS_PORT_TOLERANCE]} {
  foreach clock [all_clocks] {
    for {set round 0} {$round < 3} {incr round} {
      balance_port_registers [get_full_name $clock] $::env(CTS_PORT_TOLERANCE) $::env(CTS_PORT_RADIUS)
    }
  }
}

# Constraints against the built tree
# SDC_FILE is unset by this stage; the port budgets now take a reference pin
# at the mean arrival of the registers.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Hold margin at the macros
# The macros' own 50 ps hold time rests on a typical view alone, so their pins
# get a margin of their own on top of the clock's uncertainty.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set_clock_uncertainty -hold $::env(MACRO_HOLD_MARGIN) [get_pins $inst_name/$pin_name]
}

global_connect

estimate_parasitics -placement
repair_timing_helper -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Hold left after repair
# repair_timing left scan_in[10] to the first ctl_clk scan register 32 ps short
# at FF. Its hold WNS stayed on that endpoint for the last 470 of 540
# iterations while its buffer count kept rising, and the path needs about
# 110 ps of buffers against ctl_clk's 60 ps source latency window and the
# derates.
# Each register or block input that still misses the margin, with setup slack
# to spare, gets the buffers it lacks right in front of it. A buffer costs
# about 2.6 times at SS what it gives at FF, so the setup slack must cover
# three times the shortfall. Each round is legalized before the next one
# measures: with one legalization at the end, u_sum/spec[1][11] got three
# buffers and still read 23.7 ps short at FF afterwards.
set mended 0
set endpoints {}
if {[env_var_exists_and_non_empty HOLD_MEND_CELL]} {
  set hold_cell [get_lib_cells -quiet */$::env(HOLD_MEND_CELL)]
  if {![llength $hold_cell]} {
    utl::error FLW 938 "No cell $::env(HOLD_MEND_CELL) for hold"
  }
  set hold_cell [lindex $hold_cell 0]
  foreach pin [all_registers -data_pins] {
    lappend endpoints [get_full_name $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "direction == input"] {
        lappend endpoints [get_full_name $pin]
      }
    }
  }
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins $name]
    if {[get_property $pin is_clock]} {
      continue
    }
    set short [expr {$::env(HOLD_SLACK_MARGIN) - [get_property $pin slack_min]}]
    if {$short <= 0 || [get_property $pin slack_max] < 3 * $short} {
      continue
    }
    set count [expr {int(ceil($short / $::env(HOLD_MEND_STEP)))}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_mend_[incr mended] -net_name hold_mend_net_$mended
    }
    set changed 1
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $endpoints]} {
  utl::info FLW 939 "Hold: $mended buffers in front of endpoints that repair_timing left short"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min
report_worst_slack -max

# The tree's figures on the placement estimate
report_clock_figures "Clock tree"
