# Partition outline and utilization on its final database

source [file join [file dirname [info script]] load.tcl]
load_database
set block [ord::get_db_block]
set level [$block getName]

# Targets
# Partitions are 1.5:1 rectangles, taller than wide, at 56% utilization, as
# the outline was sized: cells, taps and macros over the core. The outline
# assumed 15% growth from the scan netlist through repair and routing, and such
# growth ranges over about 8 to 24% on ASAP7, so the figure is only known to 8%
# of the standard-cell area, 3.5 points of this core. A miss beyond that means
# the outline must be sized again. The ratio may differ from 1.5 by the 1.08 um
# margin and the row and site grid, under 1%.
set target 56.0
set tolerance 3.5
set ratio_target 1.5
set ratio_tolerance 0.01

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [master_area $master]}]
  } elseif {[is_standard_cell $inst]} {
    set cells [expr {$cells + [master_area $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + [master_area $master]}]
  }
}
if {$cells == 0.0} {
  error "$level has no standard cells"
}

set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
set free [expr {100.0 * $cells / ($core_area - $macros)}]
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "utilization %s: %.1f%% (cells %.0f, taps %.0f, macros %.0f of %.0f um2 core), target %.0f +- %.1f%%" \
  $level $utilization $cells $taps $macros $core_area $target $tolerance]
puts [format "utilization %s: standard cells fill %.1f%% of the core outside the macros" $level $free]
puts [format "outline %s: %.2f x %.2f um, height %.3f times the width, target %.1f +- %.0f%%" \
  $level [um [$die dx]] [um [$die dy]] $ratio $ratio_target [expr {100 * $ratio_tolerance}]]

set failed 0
if {abs($utilization - $target) > $tolerance} {
  puts "utilization $level: FAIL"
  set failed 1
}
if {abs($ratio / $ratio_target - 1.0) > $ratio_tolerance} {
  puts "outline $level: FAIL"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "utilization and outline $level: pass"
