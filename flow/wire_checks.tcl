source [file join [file dirname [info script]] routing.tcl]

# Pieces of a trunk below the trunk layers are vias and ways into pins, some
# ten tracks long at most.
check_signal_wires $::env(MAX_ROUTING_LAYER) $::env(CLOCK_TRUNK_LAYERS) 2.5
