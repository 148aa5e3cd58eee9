# Scan chains by location, after global placement

# Each half of the core, split at the median flop, holds one chain. A chain
# runs down one vertical strip and up the next, so that it starts and ends at
# the north edge beside the scan pins. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set strip_width [ord::microns_to_dbu 3.0]

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {![llength $flops]} {
  utl::error FLW 911 "No scan flops to stitch"
}
set flops [lsort -integer -index 0 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set groups [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

# Chain order
proc strip_order {group strip_width} {
  set x_min [lindex $group 0 0]
  set x_max [lindex $group end 0]
  set strips [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $strip_width)))}]
  set step [expr {($x_max - $x_min + 1) / double($strips)}]
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set members {}
    foreach entry $group {
      if {int(([lindex $entry 0] - $x_min) / $step) == $s} {
        lappend members $entry
      }
    }
    set direction [expr {$s % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $members]
  }
  return [lmap entry $order {lindex $entry 2}]
}

# Synchronizer first stages resolve metastability, so none may end a chain.
proc keep_sync_off_end {chain} {
  for {set k [expr {[llength $chain] - 1}]} {$k > 0} {incr k -1} {
    if {![string match *sync_stage1* [[lindex $chain $k] getName]]} {
      break
    }
  }
  set last [lindex $chain $k]
  return [concat [lreplace $chain $k $k] [list $last]]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set old_ties {}
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [keep_sync_off_end [strip_order [lindex $groups $c] $strip_width]]

  # Scan input buffer, at the pin
  set in_term [$block findBTerm "scan_in\[$c\]"]
  set in_pin [lindex [$in_term getBPins] 0]
  set pin_box [$in_pin getBBox]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$c]
  place_beside $in_buffer [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$c]
  [$in_buffer findITerm Y] connect $previous

  # Stitch QN to SI
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {![tie_driven [$si getNet]]} {
      utl::error FLW 912 "[$flop getName]/SI is already driven by logic"
    }
    if {[$si getNet] ne "NULL"} {
      lappend old_ties [[[$si getNet] getFirstOutput] getInst]
    }
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getName]_qn]
      $qn connect $net
    }
    set previous [$qn getNet]
  }

  # Scan output buffer, in place of the tie cell that drove the port
  # Without timing-driven placement the synthesized buffer between the tie
  # cell and the port is still there, and it becomes the chain's buffer.
  set out_term [$block findBTerm "scan_out\[$c\]"]
  set out_net [$out_term getNet]
  set port_driver [$out_net getFirstOutput]
  if {$port_driver ne "NULL" && [string match BUF* [[[$port_driver getInst] getMaster] getName]]
      && [tie_driven [[[$port_driver getInst] findITerm A] getNet]]} {
    set out_buffer [$port_driver getInst]
    set buffer_input [$out_buffer findITerm A]
    lappend old_ties [[[$buffer_input getNet] getFirstOutput] getInst]
    $buffer_input disconnect
    $buffer_input connect $previous
  } elseif {[tie_driven $out_net]} {
    set tie [[$out_net getFirstOutput] getInst]
    lassign [$tie getLocation] x y
    odb::dbInst_destroy $tie
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
    place_beside $out_buffer $x $y
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
  } else {
    utl::error FLW 913 "scan_out\[$c\] is not tied low"
  }

  utl::info FLW 914 "Scan chain $c: [llength $chain] flops from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Tie cells left without a load
set removed 0
foreach tie [lsort -unique $old_ties] {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 915 "Scan: $removed tie cells removed"

global_connect
