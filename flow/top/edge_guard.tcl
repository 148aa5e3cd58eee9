# Guards at the partitions' edges against the router's last violations
#
# Global routing cells straddle a partition's west and east edges, and in such
# a cell only the few tracks between the edge and the cell's far side stay open
# below M7. Global routing still leads a net through such a cell when it is the
# shortest way, and detailed routing then has to drop its vias within a
# spacing of the partition's obstruction. The fifth start's top kept two such
# violations at u_sa2's west edge through 64 iterations of detailed routing and
# every clearing round of its route repair: an M2 spacing miss at a via on the
# last M3 track before the edge, and an M6 short under a via from M7 just
# inside it. Rerouting the nets alone gave them the same guides again.
#
# For each violation of the given router report within a guide cell of a
# partition's west or east edge, every routing layer is closed over a box
# that spans a guide cell on both sides of the edge and a little more than a
# cell above and below the violation. Returns the boxes in DBU, each as
# {x0 y0 x1 y1}.
proc edge_guard_boxes {report reach_um height_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set height [ord::microns_to_dbu $height_um]
  set edges {}
  foreach name $::partitions {
    set box [[$block findInst $name] getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
  }
  set boxes {}
  foreach violation [route_violation_list $report] {
    lassign $violation names x0 y0 x1 y1
    foreach edge $edges {
      lassign $edge x low high
      if {$x0 > $x + $reach || $x1 < $x - $reach || $y1 < $low || $y0 > $high} {
        continue
      }
      set guard [list [expr {$x - $reach}] [expr {$y0 - $height}] [expr {$x + $reach}] [expr {$y1 + $height}]]
      if {$guard ni $boxes} {
        lappend boxes $guard
      }
    }
  }
  return $boxes
}

# Routing obstructions on every layer from the lowest to the highest routing
# layer over each box. Returns their number.
proc edge_guard_obstruct {boxes min_layer max_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $min_layer] getRoutingLevel]
  set high [[$tech findLayer $max_layer] getRoutingLevel]
  set created 0
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
      continue
    }
    foreach box $boxes {
      odb::dbObstruction_create $block $layer {*}$box
      incr created
    }
  }
  return $created
}

# Signal nets whose global route guides meet a box on a layer of the boxes'
# range: their wires would break the new obstructions, so they are routed
# again. Returns their names.
proc edge_guard_nets {boxes min_layer max_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $min_layer] getRoutingLevel]
  set high [[$tech findLayer $max_layer] getRoutingLevel]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        continue
      }
      set guide_box [$guide getBox]
      set meets 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$guide_box xMax] > $x0 && [$guide_box xMin] < $x1 && [$guide_box yMax] > $y0 && [$guide_box yMin] < $y1} {
          set meets 1
          break
        }
      }
      if {$meets} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# The named nets lose their wires and get new global routes. Incremental
# global routing takes in only a net whose pins have changed: neither a pin
# disconnected and connected again at once, nor a cell moved by a few sites
# within its guide cell, nor guides cleared made it route a net again. So one
# pin of each net is disconnected, the open incremental global route is ended,
# which routes the nets without that pin, and a new one is started, in which
# the pin is connected again; the caller's -end_incremental then routes each
# net whole, clear of the guards. A net that repair has removed since is left
# out. Call between global_route -start_incremental and -end_incremental.
# Returns the number of nets.
proc edge_guard_reroute {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  eco_destroy_wires $nets
  set pins {}
  foreach net $nets {
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      error "[$net getName] meets an edge guard and has no instance pin to route it again by"
    }
    # A load pin where there is one
    set pin [lindex $iterms 0]
    foreach iterm $iterms {
      if {[$iterm isInputSignal]} {
        set pin $iterm
        break
      }
    }
    $pin disconnect
    lappend pins $pin $net
  }
  global_route -end_incremental
  global_route -start_incremental
  foreach {pin net} $pins {
    $pin connect $net
  }
  return [llength $nets]
}
