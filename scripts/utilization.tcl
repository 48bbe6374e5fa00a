source [file join [file dirname [info script]] layout_common.tcl]

set layout [read_layout utilization build/flow/results/asap7/aod/base/6_final.def]
set start [setting START_UTILIZATION 52]
set growth [setting MAX_GROWTH 16]

# AREAS
# Cells, taps and macros count, as at sign-off. Fill and decap cells are
# CORE SPACER in the kit's LEF and do not.
set block [ord::get_db_block]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  switch -glob -- [$master getType] {
    BLOCK* { dict set areas macros [expr { [dict get $areas macros] + $area }] }
    CORE_WELLTAP { dict set areas taps [expr { [dict get $areas taps] + $area }] }
    CORE_SPACER { }
    default { dict set areas cells [expr { [dict get $areas cells] + $area }] }
  }
}
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { $core_area <= 0 || [dict get $areas cells] == 0 } {
  unreadable utilization "$layout has no core rows or no cells"
}

# VERDICT
# Below the start, the layout has lost cells or the core has grown. Taps,
# the clock tree and repair add up to 16 points where a block misses its
# clock; beyond that the core should be sized again.
set ceiling [expr { $start + $growth }]
set percent [dict map { kind area } $areas { expr { 100.0 * $area / $core_area } }]
set total [tcl::mathop::+ {*}[dict values $percent]]
set detail [format "%.1f%% of the core %.2f x %.2f um (cells %.1f%%, taps %.1f%%, macros %.1f%%),\
  %+.1f points from the starting %s%%, ceiling %s%%" $total [um [$core dx]] [um [$core dy]] \
  [dict get $percent cells] [dict get $percent taps] [dict get $percent macros] \
  [expr { $total - $start }] $start $ceiling]
if { $total >= $start && $total <= $ceiling } {
  puts "PASS utilization: $detail"
  exit 0
}
puts "FAIL utilization: $detail"
exit 1
