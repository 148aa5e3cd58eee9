# ECO of the routed top to the tighter hold and slew rules, around the ECO partition

source [file join [file dirname [info script]] common.tcl]

# The top's global routing holds back the same share of each layer as its flow.
set global_routing_adjustment [list $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)]
# Its side channels are closed to the lower vertical layers, as in its flow.
set global_routing_setup [file join [file dirname [info script]] .. flow top side_channels.tcl]
# Most slew misses of the routed top are repeaters of the north channel's
# buses, 60 to 70 um apart. The first ECO buffered them and crowded the channel
# past what the router could clear, so their drivers are sized up first.
set eco_size_first 1
# That ECO also moved two resized cells 3.4 and 4.6 um while it placed them
# with the new buffers, so resized cells are placed alone.
set eco_resized_alone 1

source [file join [file dirname [info script]] repair.tcl]
