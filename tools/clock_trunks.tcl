# Trunk nets of the clock trees on the layers of CLOCK_TRUNK_LAYERS
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $::clock_trunk_nets]
