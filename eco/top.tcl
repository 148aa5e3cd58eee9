# ECO of the routed top to the tighter hold and slew rules, around the ECO partition

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. flow clock_latency.tcl]

# The top's global routing holds back the same share of each layer as its flow.
set global_routing_adjustment [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)]
# Its side channels are closed to the lower vertical layers, as in its flow.
set global_routing_setup [file join [file dirname [info script]] .. flow top side_channels.tcl]
# Most slew misses of the routed top are repeaters of the north channel's
# buses, 60 to 70 um apart. The first trial buffered them and crowded the
# channel past what the router could clear, so their drivers are sized up
# first.
set eco_size_first 1
# The second trial left register outputs on chains of four new buffers, which
# cost 30 ps of setup, so registers may be sized up too. Their clock pins stay
# on the same tree nets.
set eco_size_registers 1
# The side channel's 161 um nets between the north and south channels read up
# to 157 ps in the sixth trial, where no row holds a repeater, so they go round
# through the top region as in the route repair, which does the same for a
# base built since.
source [file join [file dirname [info script]] .. flow top macro_roles.tcl]
set eco_channel_detour $::env(ROUTE_REPAIR_DETOUR)
# Output ports over the limit on the base's extraction, such as scan_out[6]
# at 106 ps, get repeaters 30 um apart.
set eco_port_repeater {BUFx6f_ASAP7_75t_L 30}
# The first trial also moved two resized cells 3.4 and 4.6 um while it placed
# them with the new buffers, so resized cells are placed alone.
set eco_resized_alone 1
# Repair keeps the route repair's margins at the partition boundary. The
# third trial met setup by 4.4 ps on the partitions' views, and flat timing
# read -24.6 ps on one of its new buffers' paths into u_sa3. Flat hold at FF
# in shift missed by 14.6 ps from m_axis_beam_tready, whose port no longer
# takes the beam's 10 fF load.
set eco_boundary_margins [list $::env(ROUTE_REPAIR_PARTITION_SETUP_UNCERTAINTY) \
  $::env(ROUTE_REPAIR_STREAM_HOLD_MARGIN) $::env(ROUTE_REPAIR_READY_HOLD_MARGIN)]

source [file join [file dirname [info script]] repair.tcl]
