source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/spare_common.tcl

load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_record_start $block $::env(RESULTS_DIR)/eco_start_cells.txt

# ROUTER STATE
eco_route_holds
global_route -start_incremental

# LATTICE
# Rows 19 um apart, groups 38 um apart along a row, alternate rows offset by
# 19 um: every point of the plane lies within 19 um of a lattice point.
spare_free_map $block
set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
set pitch_y 19.0
set pitch_x 38.0
set points {}
set moved 0
for {set row 0} {$core_y0 + $pitch_y / 2 + $row * $pitch_y < $core_y1} {incr row} {
  set y [expr {$core_y0 + $pitch_y / 2 + $row * $pitch_y}]
  for {set x [expr {$core_x0 + $pitch_y / 2 + ($row % 2) * $pitch_y}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
    set point [spare_nearest_free $x $y]
    if {$point ne [list [expr {$core_x0 + round($x - $core_x0)}] [expr {$core_y0 + round($y - $core_y0)}]]} {
      incr moved
    }
    lappend points $point
  }
}
set lattice [llength $points]
utl::info ECO 100 "Spare: $lattice lattice points, $moved moved off macros, the fence or the core edge."

# SECOND PASS
# A group is added beside the register farthest from every group, while any
# register lies beyond 22 um. Packing a group into its box moves its centre
# by up to 3 um, so the reach stays within 25 um.
set registers {}
foreach inst [spare_registers $block] {
  lappend registers [spare_centre $inst]
}
while {1} {
  set worst 0
  set farthest {}
  foreach register $registers {
    set distance [spare_reach $register $points]
    if {$distance > $worst} {
      set worst $distance
      set farthest $register
    }
  }
  if {$worst <= 22.0} {
    break
  }
  lappend points [spare_nearest_free {*}$farthest]
  utl::info ECO 101 "Spare: group added for the register at ([format %.1f [lindex $farthest 0]],\
    [format %.1f [lindex $farthest 1]]) um, [format %.1f $worst] um from the nearest group."
}
utl::info ECO 102 "Spare: [llength $points] groups, [expr {[llength $points] - $lattice}] added in the second pass;\
  the farthest register is [format %.1f $worst] um from a group point."

# CELLS
# Each group starts as a small array at its point. The legalizer then takes
# every cell to the nearest free sites.
set spares {}
set ties {}
set group 0
foreach point $points {
  lassign $point x y
  set slot 0
  set cells {}
  set next [dict create]
  foreach {function master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      dict incr next $function
      set index [expr {[dict get $next $function] - 1}]
      lappend cells [odb::dbInst_create $block $master [spare_name $group $function $index]]
    }
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie_master] \
    [format "spare_g%02d_tie" $group]]
  lappend cells $tie
  foreach inst $cells {
    set column [expr {$slot % 3}]
    set line [expr {$slot / 3}]
    $inst setLocation [spare_dbu [expr {$x - 2.0 + 1.5 * $column}]] [spare_dbu [expr {$y - 2.5 + 0.81 * $line}]]
    $inst setPlacementStatus PLACED
    incr slot
  }
  lappend spares {*}[lrange $cells 0 end-1]
  lappend ties $tie
  incr group
}
utl::info ECO 103 "Spare: [llength $spares] spares and [llength $ties] tie cells created."

# PLACEMENT
# Fill is taken out and start cells are locked. The flow's padding hook pads
# the four-input masters; every spare also gets one site each side, so that
# the start cells beside it keep their pin access.
eco_remove_fill
source $::env(FLOW_DIR)/padding.tcl
set_placement_padding -instances [concat $spares $ties] -left 1 -right 1

# Sites where an earlier route of the tie nets had to move a release wire
# are held clear by blockages.
set blockages {}
if {[info exists ::env(SPARE_SITES)] && [file exists $::env(SPARE_SITES)]} {
  set stream [open $::env(SPARE_SITES)]
  while {[gets $stream line] >= 0} {
    lassign $line spare x0 y0 x1 y1 net
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
  close $stream
  utl::info ECO 113 "Spare: [llength $blockages] sites held clear for pin access."
}
eco_legalize

# M2 CLEARANCE
# The scan flop has pins and obstructions on M2, where fill had none, so a
# release wire across its sites would short. A spare that the router's rule
# check marks is held off its sites by a blockage while the legalizer runs
# again, until no marker is left.
for {set round 1} {1} {incr round} {
  set report $::env(REPORTS_DIR)/spare_place_drc_$round.rpt
  drt::check_drc -output_file $report
  set marked [spare_marked $report [concat $spares $ties]]
  utl::info ECO 108 "Spare: round $round, [llength $marked] spares beside rule markers,\
    $::spare_other_markers markers elsewhere."
  if {[llength $marked] == 0} {
    break
  }
  if {$round == 10} {
    utl::error ECO 109 "Spare: spares still beside rule markers after $round rounds."
  }
  foreach inst $marked {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  eco_legalize
}
if {$::spare_other_markers > 0} {
  utl::error ECO 112 "Spare: $::spare_other_markers rule markers away from the spares."
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# GROUP BOXES
set worst_box 0.0
foreach tie $ties {
  set group [spare_group_of $tie]
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst [concat $spares $ties] {
    if {[spare_group_of $inst] != $group} {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [spare_um [$box xMin]])}]
    set y_min [expr {min($y_min, [spare_um [$box yMin]])}]
    set x_max [expr {max($x_max, [spare_um [$box xMax]])}]
    set y_max [expr {max($y_max, [spare_um [$box yMax]])}]
  }
  set size [expr {max($x_max - $x_min, $y_max - $y_min)}]
  set worst_box [expr {max($worst_box, $size)}]
  if {$size > 8.0} {
    utl::warn ECO 104 "Spare: group $group spreads over [format %.1f [expr {$x_max - $x_min}]] x\
      [format %.1f [expr {$y_max - $y_min}]] um."
  }
}
utl::info ECO 105 "Spare: the largest group box side is [format %.1f $worst_box] um."

# TIES
# Every input of a spare, clock, scan enable and scan input included, goes
# to its group's tie-low net. Outputs stay open.
foreach tie $ties {
  set group [spare_group_of $tie]
  set net [odb::dbNet_create $block [format "spare_g%02d_low" $group]]
  [$tie findITerm L] connect $net
}
foreach inst $spares {
  set net [$block findNet [format "spare_g%02d_low" [spare_group_of $inst]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
    }
  }
}
global_connect

# GLOBAL ROUTE
# Only the tie nets are new. No start net changed its pins.
set touched [eco_touched_nets $block]
foreach net $touched {
  if {![string match spare_g*_low [$net getName]]} {
    utl::error ECO 106 "Spare: start net [$net getName] changed its pins."
  }
}
utl::info ECO 107 "Global route: [llength $touched] tie nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_congestion.rpt
eco_write_touched $touched $::env(RESULTS_DIR)/eco_touched_nets.txt
eco_check_start $block

# DONT_TOUCH
# Set last, because the database refuses to change the connections of a
# dont_touch instance.
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
orfs_write_db $::env(RESULTS_DIR)/1_spare.odb
write_def $::env(RESULTS_DIR)/1_spare.def
