# Trial of the route repair's slew rounds on the routed partition
#
# The top's route repair ends with rounds of slew repair on its own
# extraction (route_repair_routed_slew in the ECO's common steps). A routed
# level that meets its limit gives those rounds nothing to do, so this trial
# runs them on the route-repaired partition with the design's slew limit
# lowered to the given figure, under which some of its pins read over. It
# loads the partition's route-repaired database and extraction, copied into a
# variant of their own, and writes only there. It fails if the rounds leave
# as many pins over the lowered limit as there were before, at any corner.

source [file join [file dirname [info script]] .. .. eco common.tcl]

lassign $::env(SLEW_TRIAL) limit margin cell spacing rounds
route_repair_load
macro_hold_margin $::env(MACRO_HOLD_MARGIN) $::env(CONSTRAINTS_SDC)
set_max_transition $limit [current_design]
set ::eco_kept_masters {}

set before_figures [eco_measure]
eco_print_figures "before, at $limit ps" $before_figures "Slew trial"
set before [eco_snapshot]
source $::env(FASTROUTE_TCL)
set touched [route_repair_routed_slew {} $::env(ROUTE_REPAIR_ROOM) $::env(ROUTE_REPAIR_MAX_DISPLACEMENT) \
  $margin $cell $spacing $rounds]
set after_figures [eco_measure]
eco_print_figures "after, at $limit ps" $after_figures "Slew trial"
# Fill and decap cells are placed anew after each routing, so they are not
# counted.
set changed {}
foreach inst [eco_touched $before] {
  if {![is_physical $inst]} {
    lappend changed $inst
  }
}
utl::info FLW 986 "Slew trial: [llength $changed] cells added or changed against the partition, fill and decap cells aside"
foreach corner $::env(CORNERS) {
  set pins_before [dict get $before_figures slew_pins_$corner]
  set pins_after [dict get $after_figures slew_pins_$corner]
  if {$pins_before > 0 && $pins_after >= $pins_before} {
    error "Slew trial: $pins_after pins over $limit ps at $corner after the rounds, $pins_before before"
  }
}
