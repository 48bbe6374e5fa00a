source [file join [file dirname [info script]] checks.tcl]

check_constraints
check_macros
check_reserved_tracks
global_connect
check_supplies 1

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
utl::info FLW 980 [format "Placed: core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%." \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $tap_area $macro_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
