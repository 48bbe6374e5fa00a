source [file join [file dirname [info script]] layout_common.tcl]

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner [setting CORNER SS]
set check "clock-spread $corner"
set failures 0

proc verdict { passed item detail } {
  puts "[expr { $passed ? {PASS} : {FAIL} }] $::check $item: $detail"
  if { !$passed } {
    incr ::failures
  }
}

# LIBRARIES
# One corner a session. The SRAMs have one view, and the RVT buffer is read
# for the ports' driving cell only.
set libs [concat [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{L,SL}VT_${corner}_*.lib*] \
  [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_*.lib*] \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
if { [llength $libs] != 13 } {
  unreadable $check "expected 13 Liberty files at corner $corner, found [llength $libs]"
}
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    unreadable $check "cannot read '$lib': $message"
  }
}

# DESIGN AND CLOCKS
set layout [read_layout $check build/flow/results/asap7/aod/base/6_final.def]
set sdc [setting CLOCK_SDC constraints/aod_func.sdc]
if { [catch { read_sdc $sdc } message] } {
  unreadable $check "cannot read '$sdc': $message"
}
set_propagated_clock [all_clocks]
set parasitics [setting PARASITICS build/flow/results/asap7/aod/base/6_final.spef]
if { $parasitics eq "placement" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif { ![file readable $parasitics] || [catch { read_spef $parasitics } message] } {
  unreadable $check "cannot read the parasitics '$parasitics'"
}
# The timer finds arrivals for the first report only.
report_worst_slack -max > /dev/null

# BUILT TREE
# Every register clock pin must see at least one clock buffer or inverter
# between it and its port.
set sinks [dict create]
set bare [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set buffered [dict create]
  foreach port [get_property $clock sources] {
    lassign [clock_network [get_full_name $port]] nets port_sinks
    set buffered [dict merge $buffered $port_sinks]
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![dict exists $buffered $iterm] || [dict get $buffered $iterm] == 0 } {
      dict incr bare $name
    }
    set arrival [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if { $arrival eq "NULL" } {
      unreadable $check "no clock arrival at [get_full_name $pin]"
    }
    dict set sinks $name [get_full_name $pin] [sta::time_sta_ui [$arrival arrival]]
  }
}
set total [tcl::mathop::+ {*}[lmap {name pins} $sinks { dict size $pins }]]
if { $total == 0 } {
  unreadable $check "no register clock pin is reached by a clock of $sdc"
}
if { [dict size $bare] == 0 } {
  verdict 1 tree "clocks propagated through a built tree to all $total register clock pins"
} else {
  set counts [lmap {name count} $bare { string cat $name " " $count }]
  verdict 0 tree "clocks are not propagated through a built tree: register clock pins with no\
    clock buffer before them, [join $counts {, }]"
}

# PORT REGISTERS
# A group's registers are those that take data from its inputs or give it to
# its outputs. The pass-through registers are held to their own mean, as its
# design asks; the others to their clock's mean over all its registers, as
# sign-off holds them, within 5% of the period or 30 ps, whichever is more.
set groups [setting PORT_GROUPS {
  pass-through bus_clk {bus_i_* bus_o_*} own 30
  fft clk {fft_*} clock 30
  result clk {res_*} clock 30
  ring rng_clk {rng_i_* rng_o_*} clock 30
}]
set share [setting PORT_SKEW_SHARE 0.05]
set pass_through_count [setting PASS_THROUGH_REGISTERS 257]

proc port_registers { patterns } {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set pins {}
  if { [llength $inputs] > 0 } {
    lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only]
  }
  if { [llength $outputs] > 0 } {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set registers [dict create]
  foreach pin $pins {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell] {
      if { [get_property $clock_pin is_register_clock] && [get_property $clock_pin direction] eq "input" } {
        dict set registers [get_full_name $cell] [get_full_name $clock_pin]
      }
    }
  }
  return $registers
}

foreach {group clock patterns against least} $groups {
  if { ![dict exists $sinks $clock] } {
    verdict 0 $group "no register is clocked by $clock"
    continue
  }
  set clock_pins [dict get $sinks $clock]
  set registers [port_registers $patterns]
  set arrivals {}
  foreach {register pin} $registers {
    if { [dict exists $clock_pins $pin] } {
      lappend arrivals [list [dict get $clock_pins $pin] $register]
    }
  }
  if { [llength $arrivals] == 0 } {
    verdict 0 $group "no register at the ports $patterns is clocked by $clock"
    continue
  }
  if { $against eq "own" } {
    set values [lmap arrival $arrivals { lindex $arrival 0 }]
    set limit $least
    set reference "their own mean"
  } else {
    set values [dict values $clock_pins]
    set period [get_property [get_clocks $clock] period]
    set limit [expr { max($share * $period, $least) }]
    set reference "the mean of all [dict size $clock_pins] $clock registers"
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap arrival $arrivals {
    list [expr { abs([lindex $arrival 0] - $mean) }] [lindex $arrival 1] }]] 0]
  set detail [format "%d registers on %s, the farthest %.1f ps from %s (%.1f ps), limit %.1f ps (%s)" \
    [llength $arrivals] $clock [lindex $worst 0] $reference $mean $limit [lindex $worst 1]]
  set passed [expr { [lindex $worst 0] <= $limit }]
  if { $group eq "pass-through" && [llength $arrivals] != $pass_through_count } {
    set passed 0
    append detail ", not the $pass_through_count expected"
  }
  verdict $passed $group $detail
}

exit [expr { $failures > 0 }]
