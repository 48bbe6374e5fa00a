source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl

load_design 1_patch.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_read_start $::env(RESULTS_DIR)/eco_start_cells.txt

# DETAILED ROUTE
# The router keeps the release wires and wires the nets that the patch
# touched, with the flow's clock layer holds and its router settings.
eco_route_holds
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error ECO 60 "Detailed route: nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# WIRES
set trunk_range [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName]-[[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]
check_signal_wires [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] $trunk_range 2.5
eco_check_start $block
orfs_write_db $::env(RESULTS_DIR)/2_route.odb
