# The router's rule check on the final database with the routing obstructions
# of the reserved tracks still in place, so that a minimum-width wire on each
# reserved track is checked against the block's shapes.
read_db $::env(FLOW_ODB)
set obstructions [llength [[ord::get_db_block] getObstructions]]
if {$obstructions == 0} {
  utl::error FLW 970 "Reserved tracks: $::env(FLOW_ODB) has no routing obstructions."
}
drt::check_drc -output_file $::env(FLOW_REPORT)
set stream [open $::env(FLOW_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
utl::info FLW 971 "Reserved tracks: $markers rule markers with $obstructions obstructions kept."
if {$markers > 0} {
  utl::error FLW 972 "Reserved tracks: $markers rule markers, see $::env(FLOW_REPORT)."
}
