# Global routing: slew again after the stage's timing repair and legalization

# Timing repair after the stage's slew repair may resize or buffer a net past
# the limit, and legalization can move a repair buffer far from where repair
# put it. So repair runs again on the legalized placement until no pin is over
# the limit, and timing repair follows once if it changed anything. With
# GRT_SLEW_ALWAYS set, the first round runs in any case, for nets that the
# estimate puts just under the limit and routing pushes over it.
estimate_parasitics -global_routing
set slew_over [sta::max_slew_violation_count]
set slew_always [expr {[info exists ::env(GRT_SLEW_ALWAYS)] && $::env(GRT_SLEW_ALWAYS)}]
set slew_rounds 0
while {($slew_over > 0 || ($slew_always && $slew_rounds == 0)) && $slew_rounds < $::env(GRT_SLEW_ROUNDS)} {
  incr slew_rounds
  utl::info FLW 950 "Global route: $slew_over pins over the slew limit after legalization, repair round $slew_rounds"
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_$slew_rounds.rpt
  estimate_parasitics -global_routing
  set slew_over [sta::max_slew_violation_count]
}
utl::info FLW 951 "Global route: $slew_over pins over the slew limit after $slew_rounds repair rounds"

if {$slew_rounds > 0} {
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  estimate_parasitics -global_routing
  utl::info FLW 952 "Global route: [sta::max_slew_violation_count] pins over the slew limit after the last timing repair"
  report_worst_slack -max
  report_worst_slack -min
}
