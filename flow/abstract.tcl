# Abstracts of the final layout for the level above: one with every layer in
# use blocked over the die, and one with the exact shapes.
read_db $::env(FLOW_ODB)

# The reserved tracks belong to the level above, so the routing obstructions
# on them go before the abstracts are written.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF_BLOCKED)
write_abstract_lef -bloat_factor 0 $::env(FLOW_LEF_EXACT)
