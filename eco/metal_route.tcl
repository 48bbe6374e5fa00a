source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/spare_common.tcl
source $::env(ECO_DIR)/metal_common.tcl

load_design 1_metal.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_read_start $::env(RESULTS_DIR)/eco_start_cells.txt

# NETS OUTSIDE THE CHANGE
# Their wiring and pins are recorded here, before the router runs.
set stream [open $::env(RESULTS_DIR)/eco_touched_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream
array unset ::spare_start_wiring
array unset ::spare_start_pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched} {
    set ::spare_start_wiring([$net getName]) [spare_wiring $net]
    set ::spare_start_pins([$net getName]) [eco_net_pins $net]
  }
}
utl::info ECO 170 "Held nets: [array size ::spare_start_wiring] recorded, [llength $touched] to route."

# DETAILED ROUTE
# The changed nets are wired beside the release wires, with the clock
# layer holds and the reserved tracks' obstructions in place.
eco_route_holds
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -output_maze $::env(RESULTS_DIR)/metal_maze.log \
  -verbose 1
if {![design_is_routed]} {
  utl::error ECO 171 "Detailed route: nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log

# CELLS, WIRES AND HELD NETS
set trunk_range [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName]-[[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]
check_signal_wires [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName] $trunk_range 2.5
metal_check_cells $block
spare_check_connections $block
set taken {}
set stream [open $::env(RESULTS_DIR)/metal_plan.txt]
while {[gets $stream line] >= 0} {
  lappend taken [$block findInst [lindex $line 0]]
}
close $stream
set rewired [spare_rewired_nets $block $taken $::env(RESULTS_DIR)/metal_disturbed.txt]
if {[llength $rewired] > 0} {
  utl::error ECO 172 "Detailed route: [llength $rewired] held nets routed again; the spares beside them are\
    listed in metal_disturbed.txt."
}
utl::info ECO 173 "Detailed route: every net outside the change kept its wiring."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
