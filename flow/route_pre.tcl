source [file join [file dirname [info script]] padding.tcl]

# BUS LAYERS
# The 257 bus bits cross the corridor east of the fence on the horizontal
# layers, some twelve wires in each gcell row, beside the lanes' own nets,
# and the supply via stacks narrow M4 in every M5 strap column. The stock
# quarter of each layer held back for pin access left a track too few at a
# few such columns. Pins lie on M1 to M3, so M4 and M6 keep a smaller share:
# M6 has already lost its reserved tracks and straps to obstructions.
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10
