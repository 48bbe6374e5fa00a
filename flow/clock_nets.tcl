# CELL KINDS
# Liberty answers per master and pin, and the answers are kept.
proc clock_cell_is {master property} {
  set key [list $master $property]
  if {![info exists ::clock_cell_cache($key)]} {
    set cells [get_lib_cells -quiet */$master]
    set ::clock_cell_cache($key) [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] $property]}]
  }
  return $::clock_cell_cache($key)
}

proc clock_pin_is {master pin property} {
  set key [list $master $pin $property]
  if {![info exists ::clock_cell_cache($key)]} {
    set pins [get_lib_pins -quiet */$master/$pin]
    set ::clock_cell_cache($key) [expr {[llength $pins] > 0 && [get_property [lindex $pins 0] $property]}]
  }
  return $::clock_cell_cache($key)
}

proc clock_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK NETWORK
# Walks from the clock ports, or from the nets given, through buffers,
# inverters and clock gates. Returns a dict from each net to its kind: trunk
# when every load is the input of a buffer or inverter, leaf when the clock
# pin of a register, clock gate or macro hangs on it, end for anything else.
# The router reads clock gates as registers, so a net into a gate is a leaf,
# and the gate's output starts a trunk of its own. With buffers_only set, the
# walk stops at inverters and clock gates.
proc clock_network {{roots {}} {buffers_only 0}} {
  set block [ord::get_db_block]
  set queue $roots
  if {[llength $queue] == 0} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          lappend queue [$bterm getNet]
        }
      }
    }
  }
  set kinds [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kinds $net]} {
      continue
    }
    set kind trunk
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [clock_pin_is $master $pin is_register_clock]} {
        set kind leaf
      } elseif {[clock_pin_is $master $pin is_clock]} {
        set kind leaf
        if {!$buffers_only} {
          lappend next {*}[clock_output_nets $inst]
        }
      } elseif {[clock_cell_is $master is_buffer] || (!$buffers_only && [clock_cell_is $master is_inverter])} {
        lappend next {*}[clock_output_nets $inst]
      } elseif {$kind eq "trunk"} {
        set kind end
      }
    }
    dict set kinds $net $kind
    lappend queue {*}$next
  }
  return $kinds
}

proc clock_trunk_nets {} {
  set trunks {}
  dict for {net kind} [clock_network] {
    if {$kind eq "trunk"} {
      lappend trunks $net
    }
  }
  return $trunks
}

# ARRIVALS
# Clock arrival at each pin and corner, midway between the early and the late
# edge, as a dict from corner to a dict from pin name to picoseconds.
proc clock_arrival {clock pin corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc clock_arrivals {clock pins} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    foreach pin $pins {
      set time [clock_arrival $clock $pin $corner]
      if {$time ne ""} {
        dict set found $corner [get_full_name $pin] $time
      }
    }
  }
  return $found
}

# Spread of a set of arrivals about their mean, per corner.
proc clock_spread {arrivals} {
  set lines {}
  dict for {corner pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [list $corner [llength $times] $mean [expr {$low - $mean}] [expr {$high - $mean}]]
  }
  return $lines
}

# REPORT
# Register arrivals of each clock, the SRAM clock pins against the mean of
# their clock, and the pass-through registers, at every corner.
proc clock_report {file} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend macros $pin
        }
      }
    }
  }
  set macro_names [lmap pin $macros {get_full_name $pin}]
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set registers [lmap pin [all_registers -clock $clock -clock_pins] {
      expr {[get_full_name $pin] in $macro_names ? [continue] : $pin}
    }]
    set arrivals [clock_arrivals $clock $registers]
    foreach row [clock_spread $arrivals] {
      lassign $row corner count mean low high
      lappend lines [format "%-8s %-5s %5d registers, mean %6.1f ps, %+6.1f to %+6.1f ps" $clock $corner $count $mean $low $high]
      set means($clock,$corner) $mean
    }
    dict for {corner pins} [clock_arrivals $clock $macros] {
      dict for {pin time} $pins {
        lappend lines [format "%-8s %-5s %s at %6.1f ps, %+6.1f ps from the mean" $clock $corner $pin $time \
          [expr {$time - $means($clock,$corner)}]]
      }
    }
  }

  set pass [lmap pin [get_pins -of_objects [get_cells u_pt.*]] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
  }]
  foreach row [clock_spread [clock_arrivals bus_clk $pass]] {
    lassign $row corner count mean low high
    lappend lines [format "u_pt     %-5s %5d registers, mean %6.1f ps, %+6.1f to %+6.1f ps" $corner $count $mean $low $high]
  }

  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  foreach line $lines {
    if {![string match "*/*" $line]} {
      utl::info FLW 1010 "Clocks: $line"
    }
  }
}

# SLACK
# Worst and total negative slack, setup and hold, at every corner.
proc corner_slack {} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%-5s setup worst %7.1f ps, total %9.1f ps; hold worst %7.1f ps, total %9.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  return $lines
}
