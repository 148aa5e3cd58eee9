# Side channels of the top closed to the lower vertical layers

source [file join [file dirname [info script]] macro_roles.tcl]

# The channels beside the partitions hold no rows, so a wire that runs their
# length gets no repeater there. The router put such wires on M3, where 160 um
# read 200 ps of slew at SS; M7 has a third of M3's resistance. So the lower
# vertical layers are closed in those channels, and the wires take M7.
# A global routing adjustment alone did not keep out the wires that the later
# slew repair routed incrementally, so the channels get routing obstructions,
# which both routers keep. On a layer of the grid they fill only the gaps
# between its straps.
set block [ord::get_db_block]
set core [$block getCoreArea]

# The partition's abstract leaves its core margin open on every layer, so the
# router also runs wires along a partition's edge. Those strips belong to the
# channel.
set instances {}
foreach name $::partitions {
  lappend instances [$block findInst $name]
}
set instances [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $instances]
set master [[lindex $instances 0] getMaster]
set blocked_min [$master getWidth]
set blocked_max 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $::env(GRT_SIDE_CHANNEL_CLOSED)} {
    set blocked_min [expr {min($blocked_min, [$box xMin])}]
    set blocked_max [expr {max($blocked_max, [$box xMax])}]
  }
}
if {$blocked_max <= $blocked_min} {
  utl::error FLW 954 "[$master getName] has no obstruction on $::env(GRT_SIDE_CHANNEL_CLOSED)"
}

set channels {}
set edge_channels {}
set previous_edge [$core xMin]
set previous_open [$core xMin]
foreach inst [concat $instances [list NULL]] {
  if {$inst eq "NULL"} {
    set next_edge [$core xMax]
    set next_open [$core xMax]
  } else {
    set box [$inst getBBox]
    set next_edge [$box xMin]
    set next_open [expr {[$box xMin] + $blocked_min}]
  }
  set width [ord::dbu_to_microns [expr {$next_edge - $previous_edge}]]
  if {$width > 0 && $width <= $::env(GRT_SIDE_CHANNEL_MAX)} {
    set reference [[lindex $instances 0] getBBox]
    set channel [list [ord::dbu_to_microns $previous_open] [ord::dbu_to_microns [$reference yMin]] \
      [ord::dbu_to_microns $next_open] [ord::dbu_to_microns [$reference yMax]]]
    if {$inst ne "NULL" && $previous_edge != [$core xMin]} {
      lappend channels $channel
    } else {
      lappend edge_channels $channel
    }
  }
  if {$inst ne "NULL"} {
    set previous_edge [$box xMax]
    set previous_open [expr {[$box xMin] + $blocked_max}]
  }
}
# The channels at the die's west and east edges lead the west pins' wires to
# the north and south channels, so there the layers are only held back in
# global routing.
foreach channel $edge_channels {
  foreach layer $::env(GRT_SIDE_CHANNEL_CLOSED) {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 1.0
  }
}

# Obstructions stop 1 um short of the channel's ends, clear of the pins at the
# partitions' corners, and keep this far from a strap, less than a wire and
# its two spacings, so that no wire fits beside one.
set strap_clearance 0.048
set end_clearance 1.0
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set existing 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $::env(GRT_SIDE_CHANNEL_CLOSED)} {
    incr existing
  }
}
set created 0
if {$existing == 0} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set y1 [expr {round(($y1 + $end_clearance) * $dbu)}]
    set y2 [expr {round(($y2 - $end_clearance) * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    foreach layer_name $::env(GRT_SIDE_CHANNEL_CLOSED) {
      set layer [$tech findLayer $layer_name]
      set straps {}
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
              continue
            }
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
              continue
            }
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
      set clearance [expr {round($strap_clearance * $dbu)}]
      set start $x1
      foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap strap_min strap_max
        set end [expr {$strap_min - $clearance}]
        if {$end > $start} {
          odb::dbObstruction_create $block $layer $start $y1 $end $y2
          incr created
        }
        set start [expr {max($start, $strap_max + $clearance)}]
      }
      if {$x2 > $start} {
        odb::dbObstruction_create $block $layer $start $y1 $x2 $y2
        incr created
      }
    }
  }
}
utl::info FLW 953 "Global route: $::env(GRT_SIDE_CHANNEL_CLOSED) closed between partitions by $created obstructions ($existing there before): [join [lmap channel $channels {format "%.2f to %.2f um" [lindex $channel 0] [lindex $channel 2]}] {, }]; held back at the edges: [join [lmap channel $edge_channels {format "%.2f to %.2f um" [lindex $channel 0] [lindex $channel 2]}] {, }]"
