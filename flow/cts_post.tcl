# Macro clock pins onto the register tree, then timing repair against the tree

set block [ord::get_db_block]

proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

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

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance inf
  foreach leaf [register_leaves $root] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 922 "Clock tree: $inst_name/$pin_name on [$best getName]"
}

# Constraints against the built tree
# SDC_FILE is unset by this stage; the port budgets now take a reference pin
# at the mean arrival of the registers.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Hold margin at the macros
# Paths into the macros need about 50 ps more hold than the flow sees, and a
# fix inside the partition is cheaper than at the top.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set_clock_uncertainty -hold $::env(MACRO_HOLD_MARGIN) [get_pins $inst_name/$pin_name]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min
report_worst_slack -max
