source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/spare_common.tcl

load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_record_start $block $::env(RESULTS_DIR)/eco_start_cells.txt

eco_route_holds
global_route -start_incremental

# GROUP BESIDE SEPARATION'S CONTROL
# Release 1.4 synthesized the take into the busy term, so no cell carries
# the release 1.1 gate's name. The gate that reads est_busy with both nets
# inside the result port's buffers stands in for it, and its load in
# separation places the trial.
set busy_net [[[eco_find_inst u_seq.est_busy*] findITerm QN] getNet]
set valid_net [eco_port_inside res_valid]
set ready_net [eco_port_inside res_ready]
set gates {}
foreach iterm [$busy_net getITerms] {
  set nets [lmap pin [[$iterm getInst] getITerms] {$pin getNet}]
  if {[$iterm isInputSignal] && $valid_net in $nets && $ready_net in $nets} {
    lappend gates [$iterm getInst]
  }
}
if {[llength $gates] != 1} {
  utl::error ECO 138 "Trial: [llength $gates] gates join est_busy with the take, where one is expected."
}
set gate [lindex $gates 0]
set loads [eco_loads [$gate findITerm Y] u_sep.*]
if {[llength $loads] == 0} {
  utl::error ECO 137 "Trial: no load in separation behind the busy gate [$gate getName]."
}
set load [[lindex $loads 0 0] getInst]
set control [spare_centre $load]
utl::info ECO 136 "Trial: separation's busy load is [$load getName] behind [$gate getName]\
  ([[$gate getMaster] getName]) at ([format %.1f [lindex $control 0]], [format %.1f [lindex $control 1]]) um."

set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[spare_is_spare $inst]} {
    dict lappend group_cells [spare_group_of $inst] $inst
  }
}
set best Inf
dict for {group cells} $group_cells {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
  set point [list [spare_um $x] [spare_um $y]]
  set distance [spare_reach $control [list $point]]
  if {$distance < $best} {
    set best $distance
    set chosen $group
    set centre $point
  }
}
utl::info ECO 130 "Trial: group $chosen at ([format %.1f [lindex $centre 0]], [format %.1f [lindex $centre 1]]) um,\
  [format %.1f $best] um from separation's control."

# FUNCTION NETS NEARBY
set clock_nets [dict create]
dict for {net kind} [clock_network] {
  dict set clock_nets [$net getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[spare_is_spare $inst] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      lappend candidates [list [spare_reach $centre [list [spare_centre $inst]]] [$net getName]]
    }
  }
}
set function_nets {}
foreach candidate [lsort -real -index 0 $candidates] {
  if {[lindex $candidate 1] ni $function_nets} {
    lappend function_nets [lindex $candidate 1]
  }
  if {[llength $function_nets] == 40} {
    break
  }
}

# NEIGHBOUR FLOP
set best Inf
foreach inst [spare_registers $block] {
  set distance [spare_reach $centre [list [spare_centre $inst]]]
  if {$distance < $best} {
    set best $distance
    set neighbour $inst
  }
}
set neighbour_nets [dict create CLK [[$neighbour findITerm CLK] getNet] SE [[$neighbour findITerm SE] getNet] \
  SI [[$neighbour findITerm QN] getNet]]
utl::info ECO 131 "Trial: the flop takes clock, scan enable and scan input from [$neighbour getName]."

# TAKE ONE SPARE OF EACH FUNCTION
# The database will not disconnect a pin of a dont_touch cell or net, and
# release 1.4 set it on the tie nets as well as on the spares. Each taken
# spare loses it, and the tie net loses it until its pins have moved.
# Outputs are left open.
set tie_net [$block findNet [format spare_g%02d_low $chosen]]
$tie_net setDoNotTouch 0
set next_net 0
set taken {}
foreach {function master count} $::spare_mix {
  set name [spare_name $chosen $function 0]
  if {$name in [lmap inst $taken {$inst getName}]} {
    continue
  }
  set spare [eco_find_inst $name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$function eq "flop" && [dict exists $neighbour_nets $pin]} {
      set net [dict get $neighbour_nets $pin]
    } else {
      set net [$block findNet [lindex $function_nets $next_net]]
      incr next_net
    }
    $iterm disconnect
    $iterm connect $net
    utl::info ECO 132 "Trial: $name/$pin on [$net getName]."
  }
  lappend taken $spare
}
$tie_net setDoNotTouch 1
utl::info ECO 133 "Trial: [llength $taken] spares taken from group $chosen."

# METAL-ONLY ROUTE
set touched [eco_touched_nets $block]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info ECO 134 "Trial: [llength $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/trial_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error ECO 135 "Trial: nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/trial_antennas.log
eco_check_start $block
eco_write_touched $touched $::env(RESULTS_DIR)/eco_touched_nets.txt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
