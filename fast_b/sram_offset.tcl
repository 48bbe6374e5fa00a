# SRAM CLOCK OFFSET
# Each SRAM is clocked SRAM_CLOCK_OFFSET ps at the fast corner ahead of the
# earliest register that drives its inputs, so that its 50 ps of hold is met
# without buffers. The feed of its clock buffer moves up the tree one level
# at a time until the SRAM is that early, or the tree ends.
set block [ord::get_db_block]
set fast [lindex $::env(CORNERS) end]
set slow [lindex $::env(CORNERS) 0]
set offset $::env(SRAM_CLOCK_OFFSET)
estimate_parasitics -placement

proc driver_arrivals {macro clock corner} {
  set inputs {}
  foreach pin [$macro getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
      lappend inputs [get_pins [$macro getName]/[[$pin getMTerm] getName]]
    }
  }
  set times {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} {
      continue
    }
    set time [clock_arrival $clock $start $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

set report {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_sram_* [$buffer getName]]} {
    continue
  }
  foreach load [[output_net $buffer] getITerms] {
    if {[$load isInputSignal]} {
      break
    }
  }
  set macro [$load getInst]
  set pin [get_pins [$macro getName]/[[$load getMTerm] getName]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]

  set before [dict create]
  foreach corner [list $slow $fast] {
    set times [driver_arrivals $macro $clock $corner]
    if {[llength $times] == 0} {
      utl::error FLW 1510 "SRAM offset: no register drives [$macro getName]."
    }
    dict set earliest $corner [tcl::mathfunc::min {*}$times]
    dict set mean $corner [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    dict set before $corner [clock_arrival $clock $pin $corner]
  }
  set target [expr {[dict get $earliest $fast] - $offset}]

  # The 1.0 hook leaves the buffer dont_touch for the repair.
  unset_dont_touch [get_cells [$buffer getName]]
  set levels 0
  while {[clock_arrival $clock $pin $fast] > $target} {
    set above [feed_above [[feed_pin $buffer] getNet]]
    if {$above eq "" || $above eq "NULL"} {
      break
    }
    [feed_pin $buffer] disconnect
    [feed_pin $buffer] connect $above
    estimate_parasitics -placement
    incr levels
  }
  set_dont_touch [get_cells [$buffer getName]]

  set line [format "%s %d levels up" [$macro getName] $levels]
  foreach corner [list $slow $fast] {
    set after [clock_arrival $clock $pin $corner]
    append line [format ", %s %.1f ps (was %.1f), earliest driver %+.1f, mean %+.1f" $corner $after \
      [dict get $before $corner] [expr {$after - [dict get $earliest $corner]}] [expr {$after - [dict get $mean $corner]}]]
  }
  lappend report $line
}
foreach line $report {
  utl::info FLW 1511 "SRAM offset: $line."
}
set stream [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $stream [join $report \n]
close $stream
