source [file join [file dirname [info script]] layout_common.tcl]

set check hold-reading
set corner [setting CORNER SS]
set results [setting READING_RESULTS build/flow/results/asap7/aod/fast]
set out [setting READING_DIR build/checks_fast/census]

set lines {}
proc say { {line ""} } {
  lappend ::lines $line
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

proc median { values } {
  set sorted [lsort -real $values]
  set middle [expr { [llength $sorted] / 2 }]
  if { [llength $sorted] % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0 }]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# LIBRARIES
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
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

# DESIGN AND CONSTRAINTS
# Scan and test_mode are held off, as sign-off times the functional mode.
set database $results/6_final.odb
set spef $results/6_final.spef
set sdc [setting READING_SDC constraints/aod_fast_func.sdc]
if { ![file readable $database] || [catch { read_db $database } message] || [ord::get_db_block] == "NULL" } {
  unreadable $check "cannot read the database '$database'"
}
if { ![file readable $spef] || [catch { read_spef $spef } message] } {
  unreadable $check "cannot read the SPEF '$spef'"
}
unset -nocomplain ::env(TEST_INPUTS_FREE)
set ::clock_tree_built 1
if { ![file readable $sdc] || [catch { read_sdc $sdc } message] } {
  unreadable $check "cannot read the SDC '$sdc'"
}
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null

proc hold_buffer { instance } {
  return [expr { [string match hold* [get_full_name $instance]] || [string match HB* [get_property $instance ref_name]] }]
}

set srams [lsort [lmap instance [get_cells -hierarchical *] {
  expr { [regexp {^fakeram_256x(64|128)$} [get_property $instance ref_name]] ? [get_full_name $instance] : [continue] } }]]
if { [llength $srams] != 13 } {
  unreadable $check "expected 13 SRAM instances, found [llength $srams]"
}
file mkdir $out

say "Hold reading of $database at $corner"
say "Functional mode of $sdc (scan_en and test_mode at 0), parasitics from $spef, all times in ps"

# WORST SETUP PATHS
# One path an endpoint, across all path groups. A hold buffer's delay is the
# rise of arrival across it on the path, derates included.
if { $corner eq "SS" } {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] $path]
  }
  set worst {}
  set endpoints [dict create]
  foreach entry [lsort -real -index 0 $paths] {
    set path [lindex $entry 1]
    set endpoint [get_full_name [get_property $path endpoint]]
    if { [dict exists $endpoints $endpoint] } {
      continue
    }
    dict set endpoints $endpoint 1
    lappend worst $path
    if { [llength $worst] == 20 } {
      break
    }
  }

  say
  say "Worst setup paths at SS"
  say [format "%4s %9s %6s %9s  %-50s %s" rank slack holds "hold dly" startpoint endpoint]
  set through 0
  set rank 0
  set channel [open $out/reading_SS_paths.tsv w]
  puts $channel [join {rank slack startpoint endpoint hold_buffers} \t]
  foreach path $worst {
    set count 0
    set delay 0.0
    set previous ""
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [hold_buffer [$pin instance]] } {
        incr count
        set delay [expr { $delay + $arrival - $previous }]
        lappend names [get_full_name [$pin instance]]
      }
      set previous $arrival
    }
    if { $count > 0 } {
      incr through
    }
    set start [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    say [format "%4d %9.2f %6d %9.2f  %-50s %s" [incr rank] [get_property $path slack] $count $delay $start $endpoint]
    puts $channel [join [list $rank [format %.2f [get_property $path slack]] $start $endpoint [join $names ,]] \t]
  }
  close $channel
  say "$through of the [llength $worst] paths pass through hold buffers."
}

# SRAM INPUT HOLD
# The requirement is what the timer adds to the capture clock arrival: the
# model's hold time, the hold uncertainty and the pessimism removal credit.
# Clock-to-output is the launching register's, from its early clock arrival.
proc clock_pin { instance } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_register_clock] } {
      return $pin
    }
  }
  return ""
}

proc clock_arrival { pin side } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if { $path eq "NULL" } {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc sram_inputs { sram } {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $sram]] {
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_register_clock] } {
      lappend pins $pin
    }
  }
  return $pins
}

if { $corner eq "FF" } {
  set rows {}
  set inputs [dict create]
  foreach sram $srams {
    set pins [sram_inputs $sram]
    dict set inputs $sram [llength $pins]
    dict incr inputs all [llength $pins]
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set capture [ps [$path target_clk_arrival]]
      set margin [ps [$path margin]]
      set crpr [ps [$path check_crpr]]
      set required [ps [$path required]]
      set requirement [expr { $required - $capture }]
      set uncertainty [expr { $requirement - $margin - $crpr }]
      set start [get_property $path startpoint]
      set launch [expr { [get_property $start is_port] ? "" : [clock_pin [$start instance]] }]
      set clock_to_output ""
      if { $launch ne "" && [set early [clock_arrival $launch min]] ne "" } {
        set first [lindex [get_property $path points] 0]
        set clock_to_output [expr { [get_property $first arrival] - $early }]
      }
      lappend rows [list $sram [get_full_name $endpoint] [get_full_name $start] $capture $margin $uncertainty \
        $crpr $requirement [ps [$path data_arrival_time]] [get_property $path slack] $clock_to_output]
    }
  }

  set channel [open $out/reading_FF_sram_pins.tsv w]
  puts $channel [join {sram pin startpoint capture_clock library_hold uncertainty crpr requirement arrival slack \
    clock_to_output} \t]
  foreach row $rows {
    puts $channel [join [lmap value $row { expr { [string is double -strict $value] ? [format %.2f $value] : $value } }] \t]
  }
  close $channel

  say
  say "SRAM input hold at FF, for the signal inputs that have a hold check"
  say [format "%-30s %9s %8s %8s %8s %8s %8s %8s %8s" instance timed "lib hold" uncert "crpr med" \
    "req min" "req med" "slk min" "slk med"]
  set groups [concat $srams all]
  foreach sram $groups {
    set selected [lmap row $rows { expr { $sram eq "all" || [lindex $row 0] eq $sram ? $row : [continue] } }]
    set timed [llength $selected]/[dict get $inputs $sram]
    if { [llength $selected] == 0 } {
      say [format "%-30s %9s" $sram $timed]
      continue
    }
    set margins [lsort -unique -real [lmap row $selected { lindex $row 4 }]]
    set uncertainties [lmap row $selected { lindex $row 5 }]
    set crprs [lmap row $selected { lindex $row 6 }]
    set requirements [lmap row $selected { lindex $row 7 }]
    set slacks [lmap row $selected { lindex $row 9 }]
    say [format "%-30s %9s %8s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $sram $timed \
      [join [lmap margin $margins { format %.1f $margin }] /] [median $uncertainties] [median $crprs] \
      [tcl::mathfunc::min {*}$requirements] [median $requirements] [tcl::mathfunc::min {*}$slacks] [median $slacks]]
  }

  say
  say "Launching registers of the SRAM inputs at FF, clock-to-output on the hold path"
  say [format "%-30s %5s %8s %8s %8s" instance pins "c2q min" "c2q med" "c2q max"]
  foreach sram $groups {
    set values [lmap row $rows { expr { ($sram eq "all" || [lindex $row 0] eq $sram) && [lindex $row 10] ne "" ?
      [lindex $row 10] : [continue] } }]
    if { [llength $values] == 0 } {
      say [format "%-30s %5d" $sram 0]
      continue
    }
    say [format "%-30s %5d %8.2f %8.2f %8.2f" $sram [llength $values] [tcl::mathfunc::min {*}$values] \
      [median $values] [tcl::mathfunc::max {*}$values]]
  }
  set ports [llength [lmap row $rows { expr { [lindex $row 10] eq "" ? $row : [continue] } }]]
  say "$ports of the timed pins start at a port or a cell without a register clock."

  # Inputs without a hold check, by the clocks of the registers that launch them
  set launchers [dict create]
  foreach sram $srams {
    foreach pin [sram_inputs $sram] {
      if { [get_property $pin slack_min] ne "INF" } {
        continue
      }
      set clocks {}
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        lappend clocks {*}[lmap clock [get_property $start clocks] { get_name $clock }]
      }
      dict incr launchers [join [lsort -unique $clocks] +]
    }
  }
  dict for {clocks count} $launchers {
    say "$count inputs have no hold check, launched from [expr { $clocks eq "" ? "no clock" : $clocks }]."
  }
}

# SRAM CLOCK AGAINST ITS DRIVERS
# Late rising-edge arrivals. The drivers are the registers of the SRAM's own
# clock in the fanin of its inputs, through any logic. Registers of other
# clocks reach some inputs over the ring crossing and are only counted.
say
say "SRAM clock arrival against the registers that drive its inputs at $corner"
say [format "%-30s %8s %6s %8s %8s %9s %9s  %s" instance clock drivers earliest mean "to early" "to mean" "other clocks"]
foreach sram $srams {
  set clock_input [clock_pin [get_cells $sram]]
  set arrival [clock_arrival $clock_input max]
  if { $arrival eq "" } {
    unreadable $check "no clock arrival at $sram"
  }
  set clocks [lmap clock [get_property $clock_input clocks] { get_name $clock }]
  set drivers [dict create]
  set others [dict create]
  set foreign {}
  foreach start [get_fanin -to [sram_inputs $sram] -flat -startpoints_only] {
    if { [get_property $start is_port] } {
      continue
    }
    set instance [$start instance]
    if { [get_property $instance is_macro] } {
      continue
    }
    set pin [clock_pin $instance]
    if { $pin eq "" } {
      continue
    }
    set name [get_full_name $instance]
    if { [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] ne [lsort $clocks] } {
      dict set others $name 1
      lappend foreign {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
      continue
    }
    dict set drivers $name [clock_arrival $pin max]
  }
  set other [string trim "[dict size $others] [join [lsort -unique $foreign] +]"]
  if { [dict size $drivers] == 0 } {
    say [format "%-30s %8.2f %6d %8s %8s %9s %9s  %s" $sram $arrival 0 - - - - $other]
    continue
  }
  set times [dict values $drivers]
  set earliest [tcl::mathfunc::min {*}$times]
  set average [mean $times]
  say [format "%-30s %8.2f %6d %8.2f %8.2f %9.2f %9.2f  %s" $sram $arrival [dict size $drivers] $earliest $average \
    [expr { $arrival - $earliest }] [expr { $arrival - $average }] $other]
}

set channel [open $out/reading_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
