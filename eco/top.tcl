# ECO of the routed top to the tighter hold and slew rules, around the ECO partition

source [file join [file dirname [info script]] common.tcl]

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
# Output ports over the limit on the base's extraction, such as scan_out[6]
# at 106 ps, get repeaters 30 um apart.
set eco_port_repeater {BUFx6f_ASAP7_75t_L 30}
# The first trial also moved two resized cells 3.4 and 4.6 um while it placed
# them with the new buffers, so resized cells are placed alone.
set eco_resized_alone 1

source [file join [file dirname [info script]] repair.tcl]
