source [file join [file dirname [info script]] .. eco common.tcl]

set platform $::env(FLOW_PLATFORM)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_*.lib* \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x64.lef fakeram_256x128.lef} {
  read_lef $platform/lef/$lef
}
read_def $::env(TRIAL_DEF)
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)

proc total_capacitance {net} {
  global net_report
  with_output_to_variable net_report [list report_net $net]
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
    error "no total capacitance for $net"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

proc arc_report {from to} {
  global arc_report
  with_output_to_variable arc_report [list report_dcalc -from $from -to $to -max -digits 2]
  set delays [lmap {- delay} [regexp -all -inline {Delay = ([0-9.]+)} $arc_report] {set delay}]
  puts "Arc [get_full_name $from] -> [get_full_name $to]: delays [join $delays {, }] ps (rise, fall)"
  puts $arc_report
}

# BUSY GATE OF RELEASE 1.5
# The cell on est_busy that also reads both nets inside the result port's
# buffers, as the trial stage finds it
set busy_net [[[eco_find_inst u_seq.est_busy*] findITerm QN] getNet]
set take_nets [list [eco_port_inside res_valid] [eco_port_inside res_ready]]
set gates {}
foreach iterm [$busy_net getITerms] {
  set nets [lmap pin [[$iterm getInst] getITerms] {$pin getNet}]
  if {[$iterm isInputSignal] && [lindex $take_nets 0] in $nets && [lindex $take_nets 1] in $nets} {
    lappend gates [[$iterm getInst] getName]
  }
}
if {[llength $gates] != 1} {
  error "[llength $gates] gates join est_busy with the take, where one is expected"
}
set gate [get_cells [lindex $gates 0]]
set gate_name [get_full_name $gate]
set gate_output [get_pins -of_objects $gate -filter "direction == output"]
set gate_load [total_capacitance [get_full_name [get_nets -of_objects $gate_output]]]
puts "Release 1.5 busy gate $gate_name ([get_property $gate ref_name]) drives $gate_load fF."
foreach pin {A1 A2 B} {
  arc_report [get_pins $gate_name/$pin] $gate_output
}

# TAKEN SPARES
# The busy term has no buffer in release 1.5, so both spares are loaded as
# the busy gate. Their outputs are open and get a net of their own here.
foreach {pattern inputs} {*_ao21_0 {A1 A2 B} *_buf0 {A}} {
  set taken {}
  foreach cell [get_cells spare_g*$pattern] {
    set input_net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/[lindex $inputs 0]]]
    if {[llength $input_net] == 1 && ![string match spare_g*_low [get_full_name $input_net]]} {
      lappend taken $cell
    }
  }
  if {[llength $taken] != 1} {
    error "[llength $taken] taken spares match $pattern, where one is expected"
  }
  set name [get_full_name [lindex $taken 0]]
  set net [make_net ${name}_trial_load]
  connect_pin $net [get_pins $name/Y]
  set_load $gate_load [get_nets ${name}_trial_load]
  puts "Taken spare $name ([get_property [lindex $taken 0] ref_name]) at $gate_load fF:"
  foreach pin $inputs {
    arc_report [get_pins $name/$pin] [get_pins $name/Y]
  }
}
