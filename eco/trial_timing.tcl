# Arcs of the taken AO21x2 and BUFx4 at SS, at the loads of the release 1.1
# gate and buffer, on the trial layout's own parasitics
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

# RELEASE 1.1 GATE AND BUFFER
set gate_load [total_capacitance u_sep.eco_busy_n]
set buffer [get_cells -of_objects [get_pins -of_objects [get_nets u_sep.eco_busy_n] -filter "direction == input"]]
set buffer_output [get_pins -of_objects $buffer -filter "direction == output"]
set buffer_load [total_capacitance [get_full_name [get_nets -of_objects $buffer_output]]]
puts "Release 1.1 gate u_sep.eco_busy drives $gate_load fF; [get_full_name $buffer] drives $buffer_load fF."
foreach pin {A1 A2 B} {
  arc_report [get_pins u_sep.eco_busy/$pin] [get_pins u_sep.eco_busy/Y]
}
arc_report [get_pins -of_objects $buffer -filter "direction == input"] $buffer_output

# TAKEN SPARES
# Their outputs are open, so each gets a net of its own here, loaded as the
# release cell's output is.
foreach {pattern load inputs} [list *_ao21_0 $gate_load {A1 A2 B} *_buf0 $buffer_load {A}] {
  set taken {}
  foreach cell [get_cells spare_g*$pattern] {
    if {[llength [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/[lindex $inputs 0]]]] == 1 &&
        ![string match spare_g*_low [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/[lindex $inputs 0]]]]]} {
      lappend taken $cell
    }
  }
  if {[llength $taken] != 1} {
    error "[llength $taken] taken spares match $pattern, where one is expected"
  }
  set name [get_full_name [lindex $taken 0]]
  set net [make_net ${name}_trial_load]
  connect_pin $net [get_pins $name/Y]
  set_load $load [get_nets ${name}_trial_load]
  puts "Taken spare $name ([get_property [lindex $taken 0] ref_name]) at $load fF:"
  foreach pin $inputs {
    arc_report [get_pins $name/$pin] [get_pins $name/Y]
  }
}
