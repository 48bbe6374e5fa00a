# Leaf nets of the clock trees on the layers of CLOCK_LEAF_LAYERS
set_net_routing -layers $::env(CLOCK_LEAF_LAYERS) [get_nets $::clock_leaf_nets]
