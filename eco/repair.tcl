# ECO repair of a routed level to the tighter hold and slew rules

eco_load
set before_figures [eco_measure]
eco_print_figures before $before_figures
set before [eco_snapshot]
set connections [eco_connections]
set grid [eco_grid_signature]
eco_hold_clock_tree [expr {![info exists eco_size_registers]}]

# Repair
# Where a level asks for it, drivers are sized up to the slew limit less the
# repair margin before repair may add buffers. They are placed at once, while
# no new cell stands in their way.
set settled $before
if {[info exists eco_size_first]} {
  set slew_target [expr {$::env(ECO_MAX_TRANSITION) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set_max_transition $slew_target [current_design]
  utl::report "ECO: [eco_size_up_drivers] drivers sized up to $slew_target ps before repair"
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]

  set resized [eco_resized $before]
  utl::report "ECO: [eco_make_room $resized $::env(ECO_ROOM)] fill cells removed around the resized drivers"
  set reverted [eco_settle_resized $resized $before $before $::env(ECO_RESIZED_DISPLACEMENT)]
  if {[llength $reverted]} {
    utl::warn FLW 974 "ECO: [llength $reverted] resized drivers found no room and keep their old masters: $reverted"
  }
  set settled [eco_snapshot]
  eco_read_parasitics
}

source $::env(FASTROUTE_TCL)
if {[info exists global_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$global_routing_adjustment
}
if {[info exists global_routing_setup]} {
  source $global_routing_setup
}
global_route -start_incremental

# Where a level gives the cell, spacing and slew, nets across the partition
# row go round through the top region.
if {[info exists eco_channel_detour]} {
  foreach line [eco_detour_channels {*}$eco_channel_detour eco_detour] {
    utl::report "ECO: $line"
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# repair_design judged a 21-load net of the routed partition by its estimate
# and left it at 118 ps, so the drivers of nets still over the limit on the
# extracted parasitics are sized up.
utl::report "ECO: [eco_size_up_drivers] drivers sized up on the extracted parasitics"

# Output ports over the limit get repeaters where a level gives their cell and
# spacing.
if {[info exists eco_port_repeater]} {
  foreach line [repeat_slow_ports {*}$eco_port_repeater eco_port_repeater] {
    utl::report "ECO: $line"
  }
}
if {[info exists eco_boundary_margins]} {
  set_boundary_margins {*}$eco_boundary_margins $::env(ECO_SDC)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Rerouting the changed nets cost the partition 12 ps of setup after a repair
# that met timing on estimates, so setup keeps a margin here. Buffers of the
# base stay, since the ECO may add and resize cells only.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
if {[info exists eco_boundary_margins]} {
  clear_boundary_margins $::env(ECO_SDC)
}

# Place
set changed [eco_touched $before]
set room $::env(ECO_ROOM)
utl::report "ECO: [llength $changed] cells added or resized, [eco_make_room $changed $room] fill cells removed around them"

# Where a level asks for it, cells that repair resized are placed alone first,
# within the move the revision allows. A cell that finds no room keeps the
# master that it had before repair, and its net goes into the after figures as
# it was.
if {[info exists eco_resized_alone]} {
  set reverted [eco_settle_resized [eco_resized $settled] $before $settled $::env(ECO_RESIZED_DISPLACEMENT)]
  if {[llength $reverted]} {
    utl::warn FLW 975 "ECO: [llength $reverted] resized cells found no room and keep their masters from before repair: $reverted"
  }
  set changed [eco_added $before]
}

set changed [eco_place_changed $changed $room $::env(ECO_MAX_DISPLACEMENT) $before ECO]

set reroute [eco_changed_nets $connections [eco_touched $before]]

# Route
set touched [eco_touched $before]
# Repair itself removes the wires of the nets that it changes; the others
# among them lose theirs here.
eco_destroy_wires $reroute
utl::report "ECO: [llength $reroute] nets to route again, around [llength $touched] touched cells"
utl::report "ECO: [eco_remove_fill] fill and decap cells removed until the level is routed"
utl::report "ECO: [eco_release_routed_ndrs] routed nets released from their non-default rules"
global_route -end_incremental
# At the top the router sweeps the whole die and can hold a last violation for
# hours, so it stops after its iteration ECO_DRT_END_ITER, counted from 0, and
# what it leaves goes to the sign-off DRC item.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
eco_detailed_route [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)]
set left [route_violations $drc_report]
if {$left > 0} {
  set left [eco_clear_violations $drc_report [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ECO_CLEAR_END_ITER)] $::env(ECO_CLEAR_ROUNDS) $::env(ECO_CLEAR_REACH)]
}
if {$left != 0} {
  utl::report "ECO: detailed routing left [expr {$left < 0 ? "an unknown number of" : $left}] violations after its iteration $::env(ECO_DRT_END_ITER)"
}
if {![design_is_routed]} {
  error "the ECO leaves unrouted nets"
}

# Fill
# The placer reads the database again before it fills: its rows still held
# the fill that it had seen when it placed the changed cells, and the
# partition's first route repair filled only 173 sites, so that sign-off found
# 12,533 n-wells that reached no tap.
check_placement -verbose
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches. The first ECO partition, written after it, had six M2 shapes that
# its GDS lacked; whether this order cures that has not been run yet.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill-unchecked.odb

# Timing on the extracted ECO layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_extracted.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_extracted.spef
}
set after_figures [eco_measure]
eco_print_figures after $after_figures

# Results for the flow's final report and GDS merge
if {[catch {eco_report $before $grid $before_figures $after_figures $::env(REPORTS_DIR)/eco.rpt} message]} {
  file rename -force $::env(RESULTS_DIR)/6_1_fill-unchecked.odb $::env(RESULTS_DIR)/6_1_fill-failed.odb
  error $message
}
file rename -force $::env(RESULTS_DIR)/6_1_fill-unchecked.odb $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
