# Setup on the route-repaired top, by threshold swaps on its routed database
#
# The route repair meets setup with a margin on placement estimates for the
# nets that it changes, and routing then moves those nets' delays: the sixth
# start's repair met +10 ps on its estimates and read -1.4 ps at SS after
# routing, on the path from the core reset synchronizer to stream_enable[1].
# Here the cells of every path under the margin, on the routed top's own
# extraction, take the SLVT master of the same cell, which has the same
# outline and pins, so that no wire changes. A swap that takes a pin's hold
# slack at FF below the hold floor (or below what it was, if that was less) is
# undone, and so is a swap on a load of a net that then reads over the slew
# limit where it did not before (an SLVT input is a little heavier). The
# database is written again in place; its parasitics stand, since no wire
# changed.

source [file join [file dirname [info script]] .. .. eco common.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb_file [need_file $::env(RESULTS_DIR)/6_1_fill.odb]
read_db $odb_file
set ::clock_tree_built 1
read_sdc [need_file $::env(CONSTRAINTS_SDC)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
macro_hold_margin $::env(MACRO_HOLD_MARGIN) $::env(CONSTRAINTS_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [need_file $::env(RESULTS_DIR)/6_1_fill.spef]
}

lassign $::env(SETUP_SWAP) margin hold_floor rounds
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set before [eco_measure]
eco_print_figures before $before "Setup swap"
set slew_before [slew_violations]

# The SLVT master of a cell, or "" where there is none or it may not be used
proc slvt_master {name} {
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt] || $slvt eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $slvt]
  if {$master eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $slvt]} {
      return ""
    }
  }
  return $master
}

proc pin_hold_slack {inst corner} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set swapped {}
set old_masters [dict create]
set undone 0
set swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner $slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin]
  if {![llength $paths]} {
    break
  }
  # The cells are read off every path before any swap, since a swap leaves
  # the paths found before it invalid.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst getName] in $swapped || $inst in $candidates} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend candidates $inst
    }
  }
  set changed 0
  foreach inst $candidates {
    set old [$inst getMaster]
    set new [slvt_master [$old getName]]
    lappend swapped [$inst getName]
    if {$new eq ""} {
      continue
    }
    set hold_before [pin_hold_slack $inst $fast]
    $inst swapMaster $new
    if {[pin_hold_slack $inst $fast] < min($hold_before, $hold_floor)} {
      $inst swapMaster $old
      incr undone
      continue
    }
    dict set old_masters [$inst getName] $old
    incr changed
    incr swaps
  }
  if {!$changed} {
    break
  }
}

# Swaps on the loads of nets that now read over the slew limit are undone.
dict for {name figures} [slew_violations] {
  if {[dict exists $slew_before $name]} {
    continue
  }
  set net [pin_db_net $name]
  if {$net eq "NULL"} {
    error "the slew report names $name, which is on no net of the database"
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $old_masters $inst_name]} {
      [$iterm getInst] swapMaster [dict get $old_masters $inst_name]
      dict unset old_masters $inst_name
      incr undone
      incr swaps -1
    }
  }
}

set after [eco_measure]
eco_print_figures after $after "Setup swap"
utl::info FLW 982 "Setup swap: $swaps cells take their SLVT master, $undone swaps undone for hold or slew"
set slew_worse 0
foreach corner $::env(CORNERS) {
  if {[dict get $after slew_pins_$corner] > [dict get $before slew_pins_$corner]} {
    set slew_worse 1
  }
}
if {[dict get $after setup_worst] < [dict get $before setup_worst] || [dict get $after hold_worst_$fast] < min([dict get $before hold_worst_$fast], 0.0)
    || $slew_worse} {
  error "Setup swap: the swaps made setup, hold or slew worse"
}
orfs_write_db $odb_file
