source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/spare_common.tcl

load_design 1_spare.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_read_start $::env(RESULTS_DIR)/eco_start_cells.txt
spare_record_nets $block

# DETAILED ROUTE
# The router wires the tie nets beside the release wires, with the flow's
# clock layer holds and the reserved tracks' obstructions in place.
eco_route_holds
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -output_maze $::env(RESULTS_DIR)/spare_maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error ECO 124 "Detailed route: nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/spare_antennas.log

# START CELLS AND NETS
set trunk_range [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName]-[[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]
check_signal_wires [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] $trunk_range 2.5
eco_check_start $block
spare_check_connections $block
set spares {}
foreach inst [$block getInsts] {
  if {[spare_is_spare $inst]} {
    lappend spares $inst
  }
}
set rewired [spare_rewired_nets $block $spares $::env(RESULTS_DIR)/spare_sites_found.txt]
if {[llength $rewired] > 0} {
  utl::error ECO 126 "Detailed route: [llength $rewired] start nets routed again; the spares beside them are\
    listed in spare_sites_found.txt."
}
utl::info ECO 125 "Detailed route: no start net routed again."
orfs_write_db $::env(RESULTS_DIR)/2_route.odb
