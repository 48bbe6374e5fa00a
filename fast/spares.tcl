source [file join [file dirname [info script]] .. eco spare_common.tcl]

set block [ord::get_db_block]

# LATTICE
# The release 1.2 lattice: rows 19 um apart, groups 38 um apart along a row,
# alternate rows offset by 19 um, each point moved to the nearest free box.
spare_free_map $block
set core [$block getCoreArea]
set core_x0 [spare_um [$core xMin]]
set core_y0 [spare_um [$core yMin]]
set core_x1 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMax]]
set pitch_y 19.0
set pitch_x 38.0
set points {}
set moved_points 0
for {set row 0} {$core_y0 + $pitch_y / 2 + $row * $pitch_y < $core_y1} {incr row} {
  set y [expr {$core_y0 + $pitch_y / 2 + $row * $pitch_y}]
  for {set x [expr {$core_x0 + $pitch_y / 2 + ($row % 2) * $pitch_y}]} {$x < $core_x1} {set x [expr {$x + $pitch_x}]} {
    set point [spare_nearest_free $x $y]
    if {$point ne [list [expr {$core_x0 + round($x - $core_x0)}] [expr {$core_y0 + round($y - $core_y0)}]]} {
      incr moved_points
    }
    lappend points $point
  }
}
set lattice [llength $points]
utl::info FLW 1040 "Spares: $lattice lattice points, $moved_points moved off macros, the fence or the core edge."

# SECOND PASS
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
  # The nearest free box can be a group already placed, and the pass would
  # then add it forever: stop instead.
  set point [spare_nearest_free {*}$farthest]
  if {$point in $points} {
    utl::error FLW 1041 "Spares: the register at ([format %.1f [lindex $farthest 0]],\
      [format %.1f [lindex $farthest 1]]) um is [format %.1f $worst] um from the nearest group,\
      and no free group box brings it within 22 um."
  }
  lappend points $point
  utl::info FLW 1042 "Spares: group added for the register at ([format %.1f [lindex $farthest 0]],\
    [format %.1f [lindex $farthest 1]]) um, [format %.1f $worst] um from the nearest group."
}
utl::info FLW 1043 "Spares: [llength $points] groups, [expr {[llength $points] - $lattice}] added in the second pass;\
  the farthest register is [format %.1f $worst] um from a group point."

# CELLS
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
utl::info FLW 1044 "Spares: [llength $spares] spares and [llength $ties] tie cells created,\
  [expr {[llength $spares] + [llength $ties]}] cells."

# TIES
# Every input of a spare, flop clock, scan enable and scan input included,
# goes to its group's tie-low net, so the clock tree takes no spare flop as
# a sink and no chain takes it either. Outputs stay open.
set tie_nets {}
foreach tie $ties {
  set net [odb::dbNet_create $block [format "spare_g%02d_low" [spare_group_of $tie]]]
  [$tie findITerm L] connect $net
  lappend tie_nets $net
}
set tied 0
set tied_clocks 0
foreach inst $spares {
  set net [$block findNet [format "spare_g%02d_low" [spare_group_of $inst]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm connect $net
      incr tied
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr tied_clocks
      }
    }
  }
}
global_connect
set clocked [llength [lsearch -all -glob [lmap inst [all_registers -clock [all_clocks] -cells] {get_full_name $inst}] spare_g*]]
utl::info FLW 1045 "Spares: $tied inputs on [llength $tie_nets] tie nets, $tied_clocks flop clocks among them;\
  $clocked spare flops clocked."

# PLACEMENT
# Nothing is locked in a new layout, so design cells may give way to the
# groups. The flow's padding hook pads the four-input masters, and every
# spare gets one site each side as in release 1.2.
set start [dict create]
foreach inst [$block getInsts] {
  if {![spare_is_spare $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set start $inst [$inst getLocation]
  }
}
source [file join [file dirname [info script]] .. flow padding.tcl]
set detail_padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $detail_padding -right $detail_padding
set_placement_padding -instances [concat $spares $ties] -left 1 -right 1
detailed_placement
check_placement -verbose

set moved_cells 0
set total_move 0.0
set max_move 0.0
dict for {inst location} $start {
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved_cells
    set move [spare_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
    set total_move [expr {$total_move + $move}]
    set max_move [expr {max($max_move, $move)}]
  }
}
utl::info FLW 1046 "Spares: $moved_cells of [dict size $start] design cells moved, [format %.1f $total_move] um in all,\
  [format %.2f $max_move] um at most."

# REACH AFTER PLACEMENT
# Measured from the centre of each group's box, as the reach check does.
set boxes [dict create]
foreach inst [concat $spares $ties] {
  set group [spare_group_of $inst]
  set box [$inst getBBox]
  set corners [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  if {[dict exists $boxes $group]} {
    lassign [dict get $boxes $group] x_min y_min x_max y_max
    lassign $corners x0 y0 x1 y1
    set corners [list [expr {min($x_min, $x0)}] [expr {min($y_min, $y0)}] [expr {max($x_max, $x1)}] [expr {max($y_max, $y1)}]]
  }
  dict set boxes $group $corners
}
set centres {}
set largest_box 0.0
dict for {group box} $boxes {
  lassign $box x_min y_min x_max y_max
  lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  set largest_box [expr {max($largest_box, $x_max - $x_min, $y_max - $y_min)}]
}
set worst 0
foreach inst [spare_registers $block] {
  set distance [spare_reach [spare_centre $inst] $centres]
  if {$distance > $worst} {
    set worst $distance
    set farthest [$inst getName]
  }
}
utl::info FLW 1047 "Spares: the largest group box side is [format %.1f $largest_box] um; the farthest register,\
  $farthest, is [format %.2f $worst] um from a group."

# DONT_TOUCH
# Set last, because the database refuses to change the connections of a
# dont_touch instance.
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
