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

# Obstructions keep this far from a strap, less than a wire and its two
# spacings, so that no wire fits beside one. On a layer of the grid they fill
# only the gaps between its straps, across the layer's direction.
set strap_clearance [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc obstruct_between_straps {layer x1 y1 x2 y2 clearance} {
  set block [ord::get_db_block]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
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
        if {$vertical} {
          lappend straps [list [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  # Gaps run across the layer's direction.
  if {$vertical} {
    set low $x1
    set high $x2
  } else {
    set low $y1
    set high $y2
  }
  set gaps {}
  set start $low
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap strap_min strap_max
    set end [expr {$strap_min - $clearance}]
    if {$end > $start} {
      lappend gaps [list $start $end]
    }
    set start [expr {max($start, $strap_max + $clearance)}]
  }
  if {$high > $start} {
    lappend gaps [list $start $high]
  }
  foreach gap $gaps {
    lassign $gap start end
    if {$vertical} {
      odb::dbObstruction_create $block $layer $start $y1 $end $y2
    } else {
      odb::dbObstruction_create $block $layer $x1 $start $x2 $end
    }
  }
  return [llength $gaps]
}

# Routing obstructions already in the database come from an earlier stage.
set existing 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
    incr existing
  }
}

# Channel obstructions stop 1 um short of the channel's ends, clear of the pins
# at the partitions' corners.
set end_clearance 1.0
set created 0
if {$existing == 0} {
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set y1 [expr {round(($y1 + $end_clearance) * $dbu)}]
    set y2 [expr {round(($y2 - $end_clearance) * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    foreach layer_name $::env(GRT_SIDE_CHANNEL_CLOSED) {
      incr created [obstruct_between_straps [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 $strap_clearance]
    }
  }
}
utl::info FLW 953 "Global route: $::env(GRT_SIDE_CHANNEL_CLOSED) closed between partitions by $created obstructions ($existing there before): [join [lmap channel $channels {format "%.2f to %.2f um" [lindex $channel 0] [lindex $channel 2]}] {, }]; held back at the edges: [join [lmap channel $edge_channels {format "%.2f to %.2f um" [lindex $channel 0] [lindex $channel 2]}] {, }]"

# Partition edge strips
# Only M7 is open to the top over a partition, but the abstract leaves a strip
# of about 1 um inside the east and west edges open on the partition's own
# layers. The top's router used u_sa1's east strip beside the top region, and
# every routing run of the top ended on shorts and spacing misses a few
# nanometres into the obstruction there. Each strip is closed on every layer
# that the abstract obstructs, over the partition's full height.
set created 0
if {$existing == 0} {
  foreach inst $instances {
    set box [$inst getBBox]
    set layers [dict create]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      set name [$layer getName]
      if {[dict exists $layers $name]} {
        lassign [dict get $layers $name] low high
        dict set layers $name [list [expr {min($low, [$obstruction xMin])}] [expr {max($high, [$obstruction xMax])}]]
      } else {
        dict set layers $name [list [$obstruction xMin] [$obstruction xMax]]
      }
    }
    dict for {name span} $layers {
      lassign $span low high
      # A mirrored instance has its strips swapped.
      if {[$inst getOrient] in {MY R180 MXR90 R270}} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
      }
      set layer [$tech findLayer $name]
      set x_origin [$box xMin]
      if {$low > 0} {
        incr created [obstruct_between_straps $layer $x_origin [$box yMin] [expr {$x_origin + $low}] [$box yMax] $strap_clearance]
      }
      if {$x_origin + $high < [$box xMax]} {
        incr created [obstruct_between_straps $layer [expr {$x_origin + $high}] [$box yMin] [$box xMax] [$box yMax] $strap_clearance]
      }
    }
  }
}
utl::info FLW 957 "Global route: partition edge strips closed by $created obstructions"
