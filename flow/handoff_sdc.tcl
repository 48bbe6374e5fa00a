# The corners are loaded together, so that each port budget names one
# reference pin for all of them.
set platform $::env(FLOW_PLATFORM)
set corners [lmap corner $::env(FLOW_CORNERS) { string tolower $corner }]
set mode_sdc $::env(FLOW_MODE_SDC)
set sdc_name [file tail [file dirname $mode_sdc]]/[file tail $mode_sdc]

# LIBRARIES
# The RVT buffers are read only for the ports' driving cell.
define_corners {*}$corners
foreach corner $corners {
  set kit [string toupper $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_${kit}_*.lib* \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit}_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# LAYOUT AND PARASITICS
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# RECORDING
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_load set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_resistance set_sense
  set_timing_derate set_units
}

# A command that the traces would miss must not be lost without a word.
set stream [open $mode_sdc]
set source_lines [split [read $stream] "\n"]
close $stream
foreach line $source_lines {
  if {[regexp {^\s*((?:set|create|remove|reset)_\w+|group_path)\M} $line -> word]
      && $word ni $sdc_commands && ![regexp {^\s*set\s} $line]} {
    error "handoff_sdc: $sdc_name uses $word, which the hand-off SDC would not record"
  }
}

set recorded {}
proc record {command operation} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      break
    }
  }
  # Commands that the constraint helper runs for itself stay out.
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne [file normalize $::mode_sdc]} {
    return
  }
  lappend ::recorded [list [dict get $frame line] $command]
}
set traced {}
foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter record
    lappend traced $command
  }
}

# MODE CONSTRAINTS
# Sign-off reads the constraints without the layout flow's settings.
unset -nocomplain ::env(TEST_INPUTS_FREE)
set ::clock_tree_built 1
source $mode_sdc
foreach command $traced {
  trace remove execution $command enter record
}
if {![llength $recorded]} {
  error "handoff_sdc: $sdc_name ran no SDC command"
}

# OBJECT NAMES
# A port list that holds every bit of a bus names the bus once.
set bus_width [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_name $port] -> bus]} {
    dict incr bus_width $bus
  }
}

proc port_names {ports} {
  set names {}
  set bits [dict create]
  foreach port $ports {
    set name [get_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return $names
}

proc object_word {word} {
  set type ""
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> item_type]} {
      return ""
    }
    if {$type ne "" && $item_type ne $type} {
      error "handoff_sdc: a list mixes $type and $item_type objects"
    }
    set type $item_type
  }
  switch $type {
    Port { set names [port_names $word]; set query get_ports }
    Pin { set names [lmap item $word { get_full_name $item }]; set query get_pins }
    Clock { set names [lmap item $word { get_name $item }]; set query get_clocks }
    Instance { set names [lmap item $word { get_full_name $item }]; set query get_cells }
    Net { set names [lmap item $word { get_full_name $item }]; set query get_nets }
    LibertyCell { set names [lsort -unique [lmap item $word { string cat */ [get_name $item] }]]; set query get_lib_cells }
    "" { return "" }
    default { error "handoff_sdc: no name for a $type object" }
  }
  return "\[$query [name_list $names]\]"
}

# Names stand in braces, never escaped, so that any SDC reader takes them.
proc name_list {names} {
  foreach name $names {
    if {[regexp {[\s{}\\"]} $name]} {
      error "handoff_sdc: the name '$name' cannot stand in braces"
    }
  }
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

proc command_text {command} {
  set words [list [lindex $command 0]]
  foreach word [lrange $command 1 end] {
    set objects [object_word $word]
    lappend words [expr {$objects ne "" ? $objects : [list $word]}]
  }
  return [join $words]
}

# COMMENTS
# A comment block stays where the code below it, up to the next blank line
# or comment, ran an SDC command. A capital heading stays where any command
# ran before the next heading.
set run_lines [lsort -integer -unique [lmap entry $recorded { lindex $entry 0 }]]
proc ran_between {first last} {
  foreach line $::run_lines {
    if {$line >= $first && $line <= $last} {
      return 1
    }
  }
  return 0
}

proc comment {line} { regexp {^\s*#} $line }
proc heading {line} { regexp {^\s*#\s*[A-Z][A-Z0-9 ,/_()-]*$} $line }

set count [llength $source_lines]
set headings {}
for {set index 0} {$index < $count} {incr index} {
  if {[heading [lindex $source_lines $index]]} {
    lappend headings [expr {$index + 1}]
  }
}

set kept {}
for {set index 0} {$index < $count} {incr index} {
  if {![comment [lindex $source_lines $index]]} {
    continue
  }
  set first $index
  while {$index + 1 < $count && [comment [lindex $source_lines $index+1]]} {
    incr index
  }
  set span_end [expr {$index + 1}]
  while {$span_end < $count && [string trim [lindex $source_lines $span_end]] ne ""
         && ![comment [lindex $source_lines $span_end]]} {
    incr span_end
  }
  set block [lrange $source_lines $first $index]
  if {[ran_between [expr {$index + 2}] $span_end]} {
    lappend kept [list [expr {$first + 1}] $block]
  } elseif {[heading [lindex $block 0]]} {
    set after [expr {$count + 1}]
    foreach line $headings {
      if {$line > $first + 1} {
        set after $line
        break
      }
    }
    if {[ran_between [expr {$first + 2}] [expr {$after - 1}]]} {
      lappend kept [list [expr {$first + 1}] [lrange $block 0 0]]
    }
  }
}

# OUTPUT
set out [open $::env(FLOW_SDC_OUT) w]
puts $out "# Generated by flow/handoff_sdc.tcl from $sdc_name and the final layout, do not edit"
set names [string toupper $corners]
set names [expr {[llength $names] > 1 ? "[join [lrange $names 0 end-1] {, }] and [lindex $names end]" : $names}]
puts $out "# Port delays count from the register clock pin nearest each clock's mean arrival at $names together."
puts $out ""
puts $out "# MEAN CLOCK ARRIVAL (ps)"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set means [lmap corner $corners { format "%s %.2f" [string toupper $corner] [mean_clock_arrival $clock $corner] }]
  puts $out "# $clock: [join $means {, }]"
}

# A blank line of the source between two items is kept.
proc gap {from to} {
  for {set line [expr {$from + 1}]} {$line < $to} {incr line} {
    if {[string trim [lindex $::source_lines $line-1]] eq ""} {
      puts $::out ""
      return
    }
  }
}

puts $out ""

# A heading whose own comment block was left out keeps no gap below it.
set next_comment 0
set position 0
set heading_only 0
foreach entry $recorded {
  lassign $entry line command
  while {$next_comment < [llength $kept] && [lindex $kept $next_comment 0] < $line} {
    lassign [lindex $kept $next_comment] start block
    if {!$heading_only} {
      gap $position $start
    }
    puts $out [join [lmap text $block { string trim $text }] "\n"]
    set position [expr {$start + [llength $block] - 1}]
    set heading_only [expr {[llength $block] == 1 && [heading [lindex $block 0]]}]
    incr next_comment
  }
  if {!$heading_only} {
    gap $position $line
  }
  set heading_only 0
  puts $out [command_text $command]
  set position $line
}
close $out
puts "handoff_sdc: [llength $recorded] commands of $sdc_name written to [file tail $::env(FLOW_SDC_OUT)]"
