# OUTLINE
# The core is sized from the netlist: standard cells and macros at
# OUTLINE_UTILIZATION percent, OUTLINE_ASPECT wide to one high. Once the
# outline is frozen, DIE_AREA and CORE_AREA in config.mk take over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Height in steps of 2.16 um, which is a whole number of rows (0.27) and of
# M4 tracks (0.048), so macros flush with the top edge keep their pins on track.
set row_step 2.16
set site_step 0.216
set margin $::env(OUTLINE_MARGIN)
if {![env_var_exists_and_non_empty DIE_AREA]} {
  set core_area [expr {($cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
  set height [expr {round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $row_step) * $row_step}]
  set width [expr {ceil($core_area / $height / $site_step) * $site_step}]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
}

lassign $::env(CORE_AREA) x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
utl::info FLW 920 [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilization %.1f%%." \
  $cell_area $macro_area [expr {$x2 - $x1}] [expr {$y2 - $y1}] $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
utl::info FLW 921 "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)."
