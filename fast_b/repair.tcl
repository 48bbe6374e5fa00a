# Setup uncertainty of each clock, as the SDC sets it
proc setup_uncertainties {sdc} {
  set values [dict create]
  set stream [open $sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+\{?(\w+)\}?\]} $line -> value clock]} {
      dict set values $clock $value
    }
  }
  close $stream
  foreach clock [all_clocks] {
    if {![dict exists $values [get_name $clock]]} {
      utl::error FLW 1501 "Repair: no setup uncertainty for clock [get_name $clock] in $sdc."
    }
  }
  return $values
}

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Loads behind a hold buffer, past any further hold buffers
proc loads_behind {inst} {
  set loads {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    if {[is_hold_buffer [$pin getInst]]} {
      lappend loads {*}[loads_behind [$pin getInst]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# SLVT RECOVERY
# SLVT cells go back to their LVT twins where setup can spare it, in order
# of slack from the most down, in chunks. A chunk that takes the worst slack
# below the floor (over the margin, while the uncertainty is raised) is put
# back and tried again in halves, down to 8 cells, which are then left as
# they are. Down to the margin itself, the final report read -1.2 ps.
proc slvt_recovery {stage floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  set total 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    incr total
    set twin [$db findMaster [string range $master 0 end-2]L]
    if {[$inst isDoNotTouch] || $twin eq "NULL"} {
      continue
    }
    set slack 1e9
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set value [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
        if {$value ne "INF" && $value < $slack} {
          set slack $value
        }
      }
    }
    if {$slack >= $floor + 5} {
      lappend candidates [list [$inst getName] $slack $master [$twin getName]]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set swapped 0
  set index 0
  set chunk 512
  while {$index < [llength $candidates]} {
    set part [lrange $candidates $index [expr {$index + $chunk - 1}]]
    foreach entry $part {
      replace_cell [get_cells [lindex $entry 0]] [lindex $entry 3]
    }
    if {[worst_slack -max] >= $floor} {
      incr swapped [llength $part]
      incr index [llength $part]
      continue
    }
    foreach entry $part {
      replace_cell [get_cells [lindex $entry 0]] [lindex $entry 2]
    }
    if {$chunk > 8} {
      set chunk [expr {$chunk / 2}]
    } else {
      incr index [llength $part]
      set chunk 64
    }
  }
  utl::info FLW 1509 "$stage: $swapped of $total SLVT cells back to LVT, [llength $candidates] tried."
}

# GUARDED REPAIR
# The hold repair keeps setup slack at 0 or above in the stage's timer. The
# setup uncertainty of every clock is raised by the margin while it runs, so
# that 0 there is the margin, for setup repair and hold guard alike.
proc guarded_repair {margin stage {recovery_floor ""}} {
  # Port buffers keep their masters. Hold repair once made a scan input's
  # buffer a HB2xp67, whose slew on the long net then broke the limit.
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$inst isDoNotTouch] && [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
        lappend port_buffers [$inst getName]
      }
    }
  }
  set_dont_touch [get_cells $port_buffers]

  unset_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $::env(REPAIR_DONT_USE_CELLS)
  set uncertainties [setup_uncertainties $::env(CLOCK_TREE_SDC)]
  dict for {clock value} $uncertainties {
    set_clock_uncertainty -setup [expr {$value + $margin}] [get_clocks $clock]
  }
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
  if {$recovery_floor ne ""} {
    slvt_recovery $stage $recovery_floor
  }

  # HOLD BUFFERS ON SHARED SEGMENTS
  # A load that has less setup slack than the margin must not sit behind a
  # hold buffer.
  set block [ord::get_db_block]
  set buffers 0
  set shared {}
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    incr buffers
    foreach pin [loads_behind $inst] {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set slack [get_property [get_pins $name] slack_max]
      if {$slack < 0} {
        lappend shared [format "%s before %s, setup %+.1f ps" [$inst getName] $name [expr {$slack + 0.0}]]
      }
    }
  }
  dict for {clock value} $uncertainties {
    set_clock_uncertainty -setup $value [get_clocks $clock]
  }
  unset_dont_touch [get_cells $port_buffers]
  foreach line [lrange $shared 0 19] {
    utl::warn FLW 1502 "$stage: hold buffer $line under the $margin ps margin."
  }
  utl::info FLW 1503 "$stage: $buffers hold buffers, [llength $shared] loads under the setup margin behind them."

  # UNREPAIRED HOLD
  set missed 0
  foreach corner $::env(CORNERS) {
    set worst [worst_slack -min -scene $corner]
    utl::info FLW 1504 [format "%s: %s hold worst %.1f ps, setup worst %.1f ps." $stage $corner $worst \
      [worst_slack -max -scene $corner]]
    if {$worst < 0} {
      report_checks -path_delay min -scene $corner -slack_max 0 -group_path_count 20 -endpoint_path_count 1
      incr missed
    }
  }
  if {[llength $shared] > 0 || $missed > 0} {
    write_db $::env(RESULTS_DIR)/guard_failed.odb
  }
  if {[llength $shared] > 0} {
    utl::error FLW 1505 "$stage: [llength $shared] loads that setup needs sit behind hold buffers."
  }
  if {$missed > 0} {
    utl::error FLW 1506 "$stage: hold endpoints left below 0 by the guarded repair."
  }
}
