# Repair of the routed partition on its own extracted parasitics
#
# The flow's stages from the clock tree on read setup into an SRAM input
# without the clock's uncertainty, and the inputs of the transforms' delay
# lines also carry hold buffers for the SRAMs' hold check at the fast corner.
# Hold and then setup are repaired again here on the routed wires, with the
# clock's uncertainty at the SRAM clock pins and a setup margin for the nets
# that the repair changes, and the changed cells are placed and their nets
# routed again. Buffers stay, since a hold buffer that setup repair took out
# would undo the hold repair. This step stands in place of the flow's fill
# step, which has no metal fill to add in this kit.

source [file join [file dirname [info script]] .. .. eco common.tcl]

route_repair_load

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

# Route, fill and extract
set touched [route_repair_route_and_fill $connections $before]

# Figures on the extracted layout
eco_print_figures after [eco_measure] "Route repair"
utl::info FLW 968 "Route repair: [llength $touched] cells added or changed"
