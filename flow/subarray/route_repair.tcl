# Repair of the routed partition on its own extracted parasitics
#
# Timing repair at global routing judges wires by their estimates, and at the
# slow corner the routed partition reads a few picoseconds less on some of the
# paths that it closed there, such as those into the transforms' delay lines,
# which also carry hold buffers for the SRAMs' hold check at the fast corner.
# Hold and then setup are repaired again here on the routed wires, with a
# setup margin for the nets that the repair changes, and the changed cells are
# placed and their nets routed again. Buffers stay, since a hold buffer that
# setup repair took out would undo the hold repair. This step stands in place
# of the flow's fill step, which has no metal fill to add in this kit.

source [file join [file dirname [info script]] .. .. eco common.tcl]

# Load
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [need_file $::env(RESULTS_DIR)/5_route.odb]
set ::clock_tree_built 1
read_sdc [need_file [need_env CONSTRAINTS_SDC]]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Placement estimates stand for the nets that the repair changes until they
# are routed; the routed partition's extraction (route_extract.tcl) replaces
# them on every routed net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [need_file $::env(RESULTS_DIR)/5_route.spef]
}

# The SRAMs keep the tree stage's hold margin at their clock pins.
macro_hold_margin $::env(MACRO_HOLD_MARGIN) $::env(CONSTRAINTS_SDC)

eco_print_figures before [eco_measure] "Route repair"
set before [eco_snapshot]
set connections [eco_connections]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Timing
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
  -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_buffer_removal
eco_print_figures "after repair, on estimates for the changed nets" [eco_measure] "Route repair"

# Place
set changed [eco_touched $before]
set room $::env(ROUTE_REPAIR_ROOM)
utl::info FLW 965 "Route repair: [llength $changed] cells added or changed, [eco_make_room $changed $room] fill cells removed around them"
set changed [eco_place_changed $changed $room $::env(ROUTE_REPAIR_MAX_DISPLACEMENT) $before "Route repair"]

# Route
# New cells join the supply nets before routing, so that the router sees
# their rail pins on VDD and VSS.
global_connect
set touched [eco_touched $before]
# Repair itself removes the wires of the nets that it changes; the others
# among them lose theirs here.
set reroute [eco_changed_nets $connections $touched]
eco_destroy_wires $reroute
utl::info FLW 967 "Route repair: [llength $reroute] nets to route again, around [llength $touched] touched cells"
utl::info FLW 966 "Route repair: [eco_remove_fill] fill and decap cells removed until the level is routed"
utl::info FLW 959 "Route repair: [eco_release_routed_ndrs] routed nets released from their non-default rules"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/route_repair_drc.rpt
eco_detailed_route [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ROUTE_REPAIR_DRT_END_ITER)]
set left [route_violations $drc_report]
if {$left < 0} {
  error "Route repair: the router wrote no report $drc_report"
}
if {$left > 0} {
  set left [eco_clear_violations $drc_report [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $::env(ROUTE_REPAIR_CLEAR_END_ITER)] $::env(ROUTE_REPAIR_CLEAR_ROUNDS) $::env(ROUTE_REPAIR_CLEAR_REACH)]
}
if {$left > 0} {
  utl::warn FLW 971 "Route repair: detailed routing left $left violations after its iteration $::env(ROUTE_REPAIR_DRT_END_ITER) (see $drc_report)"
}
if {![design_is_routed]} {
  error "the route repair leaves unrouted nets"
}

# Fill
# The placer reads the database again before it fills: its rows still held
# the fill that it had seen when it placed the changed cells, and the
# partition's first route repair filled only 173 sites, so that sign-off found
# 12,533 n-wells that reached no tap.
check_placement -verbose
filler_placement -prefix ROUTE_REPAIR_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
eco_print_figures after [eco_measure] "Route repair"
utl::info FLW 968 "Route repair: [llength $touched] cells added or changed"
