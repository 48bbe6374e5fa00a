source [file join [file dirname [info script]] layout_common.tcl]

set check hold-census
set results [setting CENSUS_RESULTS build/flow/results/asap7/aod/fast]
set out [setting CENSUS_DIR build/checks_fast/census]
set lists $out/stages

# STAGE LIST
# Stage names carry the flow's step numbers, so their dictionary order is
# the order in which the flow wrote them.
set stages [setting CENSUS_STAGES ""]
if { [llength $stages] == 0 } {
  unreadable $check "no stage list, set CENSUS_STAGES"
}
if { [lsort -dictionary -unique $stages] ne $stages } {
  unreadable $check "the stages '$stages' are not in flow order"
}

proc hold_buffer { inst } {
  return [expr { [string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]] }]
}

proc open_database { path } {
  if { ![file readable $path] } {
    unreadable $::check "cannot read the database '$path'"
  }
  if { [catch { read_db $path } message] || [ord::get_db_block] == "NULL" } {
    unreadable $::check "cannot read the database '$path': $message"
  }
}

# NAME LIST OF ONE STAGE
# The list is written under a temporary name and renamed when complete, so
# that a session that stops half way leaves no list behind.
set stage [setting CENSUS_STAGE ""]
if { $stage ne "" } {
  if { $stage ni $stages } {
    unreadable $check "the stage '$stage' is not one of '$stages'"
  }
  set database $results/$stage.odb
  open_database $database
  set names [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr { [hold_buffer $inst] ? [$inst getName] : [continue] } }]]
  file mkdir $lists
  set channel [open $lists/$stage.part w]
  puts $channel "# $database"
  puts -nonewline $channel [join [lmap name $names { string cat $name \n }] ""]
  close $channel
  file rename -force $lists/$stage.part $lists/$stage.txt
  puts "$check: [llength $names] hold buffers in $database"
  exit 0
}

# FIRST STAGE OF EACH NAME
set first [dict create]
foreach stage $stages {
  set list $lists/$stage.txt
  if { ![file readable $list] } {
    unreadable $check "no name list for the stage $stage ($list)"
  }
  set channel [open $list]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if { [lindex $lines 0] ne "# $results/$stage.odb" } {
    unreadable $check "the name list $list was not written from $results/$stage.odb"
  }
  foreach name [lrange $lines 1 end] {
    if { ![dict exists $first $name] } {
      dict set first $name $stage
    }
  }
}

# LIBRARIES
# The FF corner only. The RVT buffer is read for the ports' driving cell.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set libs [concat [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{L,SL}VT_FF_*.lib*] \
  [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_*.lib*] \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
if { [llength $libs] != 13 } {
  unreadable $check "expected 13 Liberty files at corner FF, found [llength $libs]"
}
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    unreadable $check "cannot read '$lib': $message"
  }
}

# DESIGN AND CONSTRAINTS
# The scan inputs are left free as in the layout flow, so that the shift
# paths that the hold repair served are timed too.
set database [setting CENSUS_ODB $results/[lindex $stages end].odb]
open_database $database
set sdc [setting CENSUS_SDC constraints/aod_fast_func.sdc]
set ::env(TEST_INPUTS_FREE) 1
set ::clock_tree_built 1
if { ![file readable $sdc] || [catch { read_sdc $sdc } message] } {
  unreadable $check "cannot read the SDC '$sdc'"
}
set_propagated_clock [all_clocks]
set spef [setting CENSUS_SPEF ""]
if { $spef eq "" } {
  set rc [setting CENSUS_RC build/flow/platform/asap7/setRC.tcl]
  if { ![file readable $rc] } {
    unreadable $check "cannot read the RC settings '$rc'"
  }
  source $rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif { ![file readable $spef] || [catch { read_spef $spef } message] } {
  unreadable $check "cannot read the SPEF '$spef'"
} else {
  set parasitics $spef
}
report_worst_slack -min > /dev/null

# PROTECTED PINS
# A buffer's output is followed through the hold buffers after it to the
# pins that they all serve.
set block [ord::get_db_block]
set buffers [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  [lmap inst [$block getInsts] { expr { [hold_buffer $inst] ? $inst : [continue] } }]]
set held [dict create]
foreach inst $buffers {
  dict set held $inst 1
}

proc pin_class { iterm } {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if { [regexp {^fakeram_256x(64|128)$} $cell] } {
    return sram
  } elseif { $pin eq "SI" && [string match SDFH* $cell] } {
    return si
  } elseif { $pin eq "SE" } {
    return se
  } elseif { [regexp {^(DFF|SDF|ASYNC|DHL|ICG)} $cell] } {
    return reg
  }
  return logic
}

proc final_loads { inst } {
  set classes [dict create]
  set loads {}
  set seen [dict create]
  set queue [lmap iterm [signal_pins $inst OUTPUT] { $iterm getNet }]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        dict set classes port 1
        lappend loads [$bterm getName]
      }
    }
    set iterms [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$net getITerms]]
    foreach iterm $iterms {
      if { [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $::held $load] } {
        lappend queue {*}[lmap output [signal_pins $load OUTPUT] { $output getNet }]
      } else {
        dict set classes [pin_class $iterm] 1
        lappend loads [$iterm getName]
      }
    }
  }
  return [list [join [lsort [dict keys $classes]] +] [lindex $loads 0]]
}

# DELAY AT FF
# The worst rise or fall delay of the cell's arcs as the max-delay analysis
# computes it, before the SDC's derates.
proc arc_delay { inst } {
  set worst ""
  foreach edge [get_timing_edges -of_objects [sta::db_to_sta_inst $inst]] {
    foreach property { delay_max_rise delay_max_fall } {
      set delay [get_property $edge $property]
      if { $worst eq "" || $delay > $worst } {
        set worst $delay
      }
    }
  }
  return $worst
}

# CENSUS
set rows {}
set counts [dict create]
set sums [dict create]
set lost {}
foreach inst $buffers {
  set name [$inst getName]
  set stage [expr { [dict exists $first $name] ? [dict get $first $name] : "none" }]
  if { $stage eq "none" } {
    lappend lost $name
  }
  lassign [final_loads $inst] class load
  if { $class eq "" } {
    set class unloaded
  }
  set delay [arc_delay $inst]
  if { $delay eq "" } {
    unreadable $check "no timing arc through $name"
  }
  lappend rows [list $name [[$inst getMaster] getName] $stage $class $delay $load]
  dict incr counts $class,$stage
  if { ![dict exists $sums $class,$stage] } {
    dict set sums $class,$stage 0.0
  }
  dict set sums $class,$stage [expr { [dict get $sums $class,$stage] + $delay }]
}

# REPORT
# Single classes first in a fixed order, then each mix under "several".
set labels {sram "SRAM input" si "scan SI" se "scan enable" reg "other register pin" port "output port" \
  logic "logic" unloaded "no load"}
set found [lsort -unique [lmap row $rows { lindex $row 3 }]]
set singles [lmap {class label} $labels { expr { $class in $found ? $class : [continue] } }]
set mixes [lsort [lmap class $found { expr { [string match *+* $class] ? $class : [continue] } }]]
set columns $stages
if { [llength $lost] > 0 } {
  lappend columns none
}

proc cell { table class stage } {
  if { $class eq "several" } {
    set value 0
    foreach mix $::mixes {
      if { [dict exists $table $mix,$stage] } {
        set value [expr { $value + [dict get $table $mix,$stage] }]
      }
    }
    return $value
  }
  return [expr { [dict exists $table $class,$stage] ? [dict get $table $class,$stage] : 0 }]
}

proc table_lines { title value } {
  set lines [list $title [format "%-26s" class][join [lmap stage [concat $::columns total] { format %12s $stage }] ""]]
  set labels [dict merge $::labels {several several total total}]
  set classes [concat $::singles [expr { [llength $::mixes] > 0 ? "several" : "" }] $::mixes total]
  foreach class $classes {
    set label [expr { [dict exists $labels $class] ? [dict get $labels $class] : "  $class" }]
    set line [format %-26s $label]
    foreach stage [concat $::columns total] {
      append line [format %12s [{*}$value $class $stage]]
    }
    lappend lines $line
  }
  return $lines
}

proc total { table class stage } {
  set classes [expr { $class eq "total" ? [concat $::singles several] : [list $class] }]
  set stages [expr { $stage eq "total" ? $::columns : [list $stage] }]
  set value 0
  foreach class $classes {
    foreach stage $stages {
      set value [expr { $value + [cell $table $class $stage] }]
    }
  }
  return $value
}

proc count_cell { class stage } {
  return [total $::counts $class $stage]
}

proc sum_cell { class stage } {
  set sum [total $::sums $class $stage]
  if { [total $::counts $class $stage] == 0 } {
    return -
  }
  return [format %.1f [expr { $sum / 1000.0 }]]
}

proc mean_cell { class stage } {
  set count [total $::counts $class $stage]
  if { $count == 0 } {
    return -
  }
  return [format %.2f [expr { [total $::sums $class $stage] / $count }]]
}

set count [llength $rows]
set delay [expr { [total $sums total total] / 1000.0 }]
file mkdir $out
set channel [open $out/census.txt w]
puts $channel "Hold buffers of $database by protected pin and by the stage that added them"
puts $channel "Stages: [join $stages {, }] ($results)"
puts $channel "Delay: worst arc delay at FF (max-delay analysis, rise or fall, no derate), SDC $sdc with"
puts $channel "TEST_INPUTS_FREE=1, parasitics from $parasitics"
puts $channel ""
puts $channel [join [table_lines "Hold buffers" count_cell] \n]
puts $channel ""
puts $channel [join [table_lines "Summed delay at FF (ns)" sum_cell] \n]
puts $channel ""
puts $channel [join [table_lines "Mean delay at FF (ps)" mean_cell] \n]
close $channel

set channel [open $out/census.tsv w]
puts $channel [join {name master stage class delay_ff_ps first_load} \t]
foreach row [lsort -dictionary -index 2 [lsort -index 0 $rows]] {
  lset row 4 [format %.2f [lindex $row 4]]
  puts $channel [join $row \t]
}
close $channel

# VERDICT
if { [llength $lost] > 0 } {
  puts "FAIL $check: [llength $lost] hold buffers of $database lie in none of the stages\
    [join $stages {, }], such as [join [lrange $lost 0 4] {, }]"
  exit 1
}
set by_stage [join [lmap stage $stages { string cat [count_cell total $stage] " from " $stage }] ", "]
set limit [setting CENSUS_LIMIT ""]
if { $limit ne "" && ![string is integer -strict $limit] } {
  unreadable $check "the limit '$limit' is not a whole number"
}
if { $limit ne "" && $count > $limit } {
  puts "FAIL $check: $count hold buffers over the limit $limit ($by_stage)"
  exit 1
}
puts [format "PASS %s: %d hold buffers (%s), %.1f ns at FF%s, see %s" $check $count $by_stage $delay \
  [expr { $limit eq "" ? "" : ", limit $limit" }] $out/census.txt]
exit 0
