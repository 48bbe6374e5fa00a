source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/common.tcl

load_design 2_route.odb $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_read_start $::env(RESULTS_DIR)/eco_start_cells.txt

# FILL
# The release fill returns wherever no new cell stands, under its own names,
# and the flow's fill cells close the gaps beside the new cells.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![eco_is_start $inst]} {
    lappend new_boxes [$inst getBBox]
  }
}
set restored 0
set left_out 0
set stream [open $::env(RESULTS_DIR)/eco_fill.txt]
while {[gets $stream line] >= 0} {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    incr left_out
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $stream
utl::info ECO 70 "Fill: $restored release fill cells back in place, $left_out left out under new cells."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_check_start $block
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
