source [file join [file dirname [info script]] routing.tcl]

read_db $::env(FLOW_ODB)

# The final database keeps its routing obstructions, and no signal shape of
# it lies on a reserved track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set trunk_range [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check_signal_wires $top $trunk_range 2.5

# DEF FOR SIGN-OFF
# The obstructions only steer the routers and are no part of the layout, so
# the DEF leaves them out, as the stock final report does. The GDS stream
# drops DEF blockages in any case.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 1030 "Final DEF: [llength $obstructions] routing obstructions left out."
write_def $::env(FLOW_DEF_OUT)
