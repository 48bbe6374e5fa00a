# Leakage of the spare and tie cells at one corner, on the spare database
set platform $::env(FLOW_PLATFORM)
set corner $::env(CORNER)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_${corner}_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(SPARE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)

# SPARE AND TIE CELLS
# Their inputs are tied low, so each cell leaks in its all-zero state.
set spares [get_cells spare_g*]
set area 0.0
foreach cell $spares {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts [format "Spare cells: %d, %.2f um2" [llength $spares] $area]
global power_report
with_output_to_variable power_report [list report_power -instances $spares -digits 9]
set leakage 0.0
foreach line [split $power_report \n] {
  if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+spare_g} $line -> internal switching leak total]} {
    set leakage [expr {$leakage + $leak}]
  }
}
puts [format "Spare leakage at %s: %.3f uW" $corner [expr {$leakage * 1e6}]]
