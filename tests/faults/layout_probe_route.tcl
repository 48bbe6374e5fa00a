source [file join [file dirname [info script]] ../../flow/padding.tcl]

# Every clock net, leaves too, is routed on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
