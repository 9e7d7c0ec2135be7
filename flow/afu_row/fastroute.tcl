source $::env(AFU_SCRIPTS)/fastroute.tcl
# Clock trees on the top two signal layers, so that mirrored branches get mirrored wiring.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
