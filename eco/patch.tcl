source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl

load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_record_start $block $::env(RESULTS_DIR)/eco_start_cells.txt

# ROUTER STATE
# The release routing stays. The global router starts from it, so that only
# the nets that the patch touches get new guides.
eco_route_holds
global_route -start_incremental

# BUSY TERM OF SEPARATION
# The register keeps only its inverted output, so every load of est_busy in
# separation sees its complement. The new gate gives those loads the
# complement of (est_busy and not the take), which is
# not est_busy, or res_valid and res_ready.
set busy_register [eco_find_inst u_seq.est_busy*]
set busy_loads [eco_loads [$busy_register findITerm QN] u_sep.*]
if {[llength $busy_loads] == 0} {
  utl::error ECO 1 "Separation: no load of est_busy found."
}
foreach entry $busy_loads {
  lassign $entry iterm inverted
  if {!$inverted} {
    utl::error ECO 2 "Separation: [eco_pin_name $iterm] sees est_busy itself, where the patch expects its complement."
  }
}

# The take comes from the result port: the net that drives the res_valid
# output buffer, and the net that the res_ready input buffer drives.
set valid_net [eco_port_inside res_valid]
set ready_net [eco_port_inside res_ready]

set gate_master [[ord::get_db] findMaster AO21x1_ASAP7_75t_L]
set gate [odb::dbInst_create $block $gate_master u_sep.eco_busy]
set busy_net [odb::dbNet_create $block u_sep.eco_busy_n]
[$gate findITerm A1] connect $valid_net
[$gate findITerm A2] connect $ready_net
[$gate findITerm Y] connect $busy_net
set feeds {}
foreach entry $busy_loads {
  set iterm [lindex $entry 0]
  set old_net [$iterm getNet]
  lappend feeds $old_net
  $iterm disconnect
  $iterm connect $busy_net
  utl::info ECO 3 "Separation: [eco_pin_name $iterm] moved from [$old_net getName] to [$busy_net getName]."
}
# Every load sat on one net of the buffer tree here, which feeds the gate.
set feeds [lsort -unique $feeds]
if {[llength $feeds] != 1} {
  utl::error ECO 4 "Separation: the loads of est_busy sit on [llength $feeds] nets: [lmap net $feeds {$net getName}]."
}
[$gate findITerm B] connect [lindex $feeds 0]
global_connect

# The gate starts at the median of the pins that it joins, and legalizing
# takes it to the nearest free sites.
eco_place_at_median $gate
utl::info ECO 5 "Separation: [$gate getName] ([$gate_master getName]) at [eco_location $gate]."

# PLACEMENT
# Fill is taken out, start cells are locked, and the legalizer with the
# flow's padding places only the new cells. Fill goes back afterwards.
eco_remove_fill
source $::env(FLOW_DIR)/padding.tcl
eco_legalize

# REPAIR
# Start cells keep their masters and places, so repair can only size the new
# cells and add buffers. The release layout has no slew or load miss, so
# repair_design sees only the new nets. Setup repair runs only where the
# new paths miss, because placement estimates of the routed release nets
# read worse than their extraction.
estimate_parasitics -placement
eco_report_paths "after the patch"
eco_freeze_start_cells
repair_design
estimate_parasitics -placement
if {[eco_new_path_slack] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp -sequence "sizeup,buffer"
}
repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning
eco_thaw_start_cells
eco_legalize
estimate_parasitics -placement
eco_report_paths "after repair"
eco_list_added $block

# GLOBAL ROUTE
# The nets whose pins were added, moved or joined lose their wires, and the
# global router routes them again.
set touched [eco_touched_nets $block]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info ECO 6 "Global route: [llength $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
eco_report_paths "on global routes"
eco_write_touched $touched $::env(RESULTS_DIR)/eco_touched_nets.txt
eco_check_start $block
orfs_write_db $::env(RESULTS_DIR)/1_patch.odb
