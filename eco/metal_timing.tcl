# Paths through each spare taken by a metal ECO, at one corner and one mode,
# on the layout's own parasitics: setup at SS, hold at FF.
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
read_def $::env(METAL_DEF)
read_spef $::env(METAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)

set check [expr {$corner eq "FF" ? "min" : "max"}]
set stream [open $::env(METAL_PLAN)]
set worst Inf
while {[gets $stream line] >= 0} {
  lassign $line name master role
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set paths [find_timing_paths -path_delay $check -through $output -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path through [get_full_name $output]"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "Path %-18s %-17s %s %s %-4s slack %7.1f ps at %s" $name $role $::env(MODE) $corner $check $slack $endpoint]
  if {$slack < $worst} {
    set worst $slack
    set worst_output $output
  }
}
close $stream
puts [format "Worst new path: %.1f ps through %s" $worst [get_full_name $worst_output]]
report_checks -path_delay $check -through $worst_output -fields {slew capacitance fanout} -digits 1

# WHOLE DESIGN
report_worst_slack -$check -digits 1
