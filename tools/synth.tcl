lassign $argv top file_list sdc out_dir
set libs [lrange $argv 4 end]

# LIBRARIES
# The first file sets the units (ps, fF), so the macros' views, in ns and pF, come last.
read_liberty $libs

# CELLS
# Every flop maps to DFFHQN, which is swapped for SDFH after the floorplan, so
# the other flops, the latches and the scan flops themselves stay out. The RVT
# cells are read only for the ports' driving cell, and the fractional sizes
# are left out as in the kit's own flow. No clock gates are inferred, because
# they would not take scan_en as their test enable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# SETTINGS
set_thread_count 8

# Registers keep their names and what they store, for the RTL check at sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules during the build, so that each cell carries its unit's
# path in the flat netlist. Logic still moves across their borders.
set_keep_hierarchy -all -across -min_size 200

# SOURCES
set list [open $file_list]
set sources [split [string trim [read $list]]]
close $list
read_rtl -top $top {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, an always-open one too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# The reset synchronizers' test bypass stays one cell, with no term of the
# reset pin left behind in functional mode.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO22x1*}]

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# Per-unit counts, by the instance under the top that holds each cell
array set count {}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^([^./]+)[./]} $name -> unit]} { set unit (top) }
    set master [get_property $cell ref_name]
    if {$unit ni $units} { lappend units $unit }
    incr count($unit,cells)
    incr count(total,cells)
    foreach {kind pattern} {flops DFF* flops SDF* gates ICG* macros fakeram* slvt *_SL} {
        if {[string match $pattern $master]} {
            incr count($unit,$kind)
            incr count(total,$kind)
        }
    }
}

set out [open $out_dir/units.txt w]
puts $out [format "%-12s %8s %8s %6s %7s %7s" unit cells flops gates macros slvt_%]
foreach unit [concat [lsort $units] total] {
    foreach kind {flops gates macros slvt} {
        if {![info exists count($unit,$kind)]} { set count($unit,$kind) 0 }
    }
    set logic [expr {$count($unit,cells) - $count($unit,macros)}]
    set share [expr {$logic ? 100.0 * $count($unit,slvt) / $logic : 0.0}]
    puts $out [format "%-12s %8d %8d %6d %7d %7.1f" $unit $count($unit,cells) $count($unit,flops) \
        $count($unit,gates) $count($unit,macros) $share]
}
close $out
