set check period-survey

proc fail { detail } {
  puts "FAIL $::check: $detail"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file { name } {
  set path [need $name]
  if { ![file readable $path] || ![file size $path] } {
    fail "cannot read $name '$path'"
  }
  return $path
}

set platform [need SURVEY_PLATFORM]
set odb [need_file SURVEY_ODB]
set spef [need_file SURVEY_SPEF]
set sdc [need_file SURVEY_SDC]
set fast_sdc [need_file SURVEY_FAST_SDC]
set out [need SURVEY_OUT]
file mkdir $out

# The survey's text goes to the screen and to survey.txt.
set lines {}
proc say { {line ""} } {
  puts $line
  lappend ::lines $line
}

# LIBRARIES
# The SRAMs have one view, and the RVT buffer is read for the ports' driving
# cell only.
set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,SL}VT_SS_*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_*.lib*]]
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
if { [llength $libs] != 13 } {
  fail "expected 13 Liberty files at SS under $platform, found [llength $libs]"
}
foreach lib $libs {
  if { ![file readable $lib] || [catch { read_liberty $lib } message] } {
    fail "cannot read the Liberty file '$lib'"
  }
}

# DESIGN AND PARASITICS
if { [catch { read_db $odb } message] || [ord::get_db_block] == "NULL" } {
  fail "cannot read the database '$odb': $message"
}
if { [catch { read_spef $spef } message] } {
  fail "cannot read the SPEF '$spef': $message"
}

# Reads a mode SDC as sign-off does, and gives the clk period.
proc read_mode { sdc } {
  unset -nocomplain ::env(TEST_INPUTS_FREE)
  set ::clock_tree_built 1
  if { [catch { read_sdc $sdc } message] } {
    fail "cannot read the SDC '$sdc': $message"
  }
  set clock [get_clocks -quiet clk]
  if { [llength $clock] != 1 } {
    fail "the SDC '$sdc' defines no clock clk"
  }
  if { ![get_property $clock is_propagated] } {
    fail "the SDC '$sdc' leaves clk ideal"
  }
  return [get_property $clock period]
}

# Worst path to each endpoint, as {name slack path}, worst first. An endpoint
# in two groups is counted once, at its worst.
proc endpoints { args } {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 1000000 {*}$args] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0] } {
      dict set worst $name [list $slack $path]
    }
  }
  set list [lmap {name entry} $worst { list $name {*}$entry }]
  return [lsort -real -index 1 $list]
}

# An endpoint's unit is the first level of its instance path, and the bit
# sorter's lanes are its second.
proc unit { name } {
  if { [string first / $name] < 0 } {
    return (ports)
  }
  set parts [split [lindex [split $name /] 0] .]
  if { [llength $parts] == 1 } {
    return (top)
  }
  return [lindex $parts 0]
}

proc lane { name } {
  set parts [split [lindex [split $name /] 0] .]
  if { [lindex $parts 0] ne "u_bsc" || [llength $parts] == 1 } {
    return ""
  }
  if { [string match {u_lane\[*\]} [lindex $parts 1]] } {
    return [lindex $parts 1]
  }
  return "(other)"
}

# The macro instance and pin kind of a pin on an SRAM, or an empty list
set sram_pin_kinds {rd_out "read data out" addr_in "address in" wd_in "write data in"
  we_in "write enable in" ce_in "chip enable in" clk "clock"}
proc sram_pin { pin } {
  if { [get_property $pin is_port] } {
    return {}
  }
  set cell [get_cells -of_objects $pin]
  if { ![string match fakeram_* [get_property $cell ref_name]] } {
    return {}
  }
  set port [regsub {\[\d+\]$} [get_name $pin] ""]
  set kind $port
  if { [dict exists $::sram_pin_kinds $port] } {
    set kind [dict get $::sram_pin_kinds $port]
  }
  return [list [get_full_name $cell] $kind]
}

# Worst setup slack and its path for each port group
set port_groups {
  "from res_ready" from {res_ready}
  "to res_* outputs" to {res_*}
  "from fft_valid" from {fft_valid}
  "from fft_bin" from {fft_bin*}
  "from fft_tone" from {fft_tone*}
  "from fft_sym" from {fft_sym*}
  "to fft_ready" to {fft_ready}
}
proc port_slacks {} {
  set found [dict create]
  foreach {label way patterns} $::port_groups {
    set direction [expr { $way eq "from" ? "input" : "output" }]
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if { [llength $ports] == 0 } {
      fail "no $direction port matches $patterns"
    }
    set ends [endpoints -$way $ports]
    if { [llength $ends] == 0 } {
      fail "no setup path $label"
    }
    set failing [llength [lmap end $ends { if { [lindex $end 1] < 0 } { set end } else continue }]]
    lassign [lindex $ends 0] name slack path
    dict set found $label [list $slack [get_full_name [get_property $path startpoint]] $name [llength $ends] $failing]
  }
  return $found
}

# 1. CURRENT GRADE
set period [read_mode $sdc]
report_worst_slack -max > /dev/null
if { [llength [find_timing_paths -path_delay max -path_group clk -group_path_count 1]] == 0 } {
  fail "no setup path in clk's group at '$sdc'"
}
set near [endpoints -path_group clk -slack_max 60]
set ports_before [port_slacks]

# 2. NEW GRADE
# The first set_mode drops all that the first SDC set.
set_mode fast
set fast_period [read_mode $fast_sdc]
if { $fast_period == $period } {
  fail "both SDCs give clk a period of $period ps"
}
set clk_ends [endpoints -path_group clk]
if { [llength $clk_ends] == 0 } {
  fail "no setup path in clk's group at '$fast_sdc'"
}
set all_ends [endpoints]
set ports_after [port_slacks]

say "SLACK SURVEY AT SS, functional mode, setup"
say "database $odb"
say "parasitics $spef"
say [format "current grade %s: clk %.3f ps; new grade %s: clk %.3f ps" $sdc $period $fast_sdc $fast_period]

# SECTION 1
say ""
say [format "1. CLK ENDPOINTS UNDER 60 PS AT %.3f PS, TIMED AGAIN AT %.3f PS" $period $fast_period]
if { [llength $near] == 0 } {
  say "   none"
} else {
  set after [dict create]
  foreach entry $clk_ends {
    dict set after [lindex $entry 0] [lindex $entry 1]
  }
  set shifts {}
  set stream [open $out/endpoints.txt w]
  puts $stream [format "%-70s %10s %10s %8s" endpoint "@$period" "@$fast_period" shift]
  foreach entry $near {
    lassign $entry name slack
    if { ![dict exists $after $name] } {
      fail "$name has no setup path in clk's group at '$fast_sdc'"
    }
    set new [dict get $after $name]
    lappend shifts [expr { $new - $slack }]
    lappend news $new
    puts $stream [format "%-70s %10.2f %10.2f %8.2f" $name $slack $new [expr { $new - $slack }]]
  }
  close $stream
  set count [llength $near]
  say [format "   %-34s %12s %12s" "" [format "%.3f ps" $period] [format "%.3f ps" $fast_period]]
  say [format "   %-34s %12d %12d" "endpoints" $count $count]
  say [format "   %-34s %12.2f %12.2f" "worst setup slack" [lindex $near 0 1] [tcl::mathfunc::min {*}$news]]
  say [format "   %-34s %12.2f %12.2f" "best of these" [lindex $near end 1] [tcl::mathfunc::max {*}$news]]
  foreach limit {0 30 60} {
    set before [llength [lmap entry $near { if { [lindex $entry 1] < $limit } { set entry } else continue }]]
    set below [llength [lmap new $news { if { $new < $limit } { set new } else continue }]]
    say [format "   %-34s %12d %12d" "slack below $limit ps" $before $below]
  }
  say [format "   slack change over these endpoints: %.2f to %.2f ps, mean %.2f (period change %.2f)" \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] \
    [expr { [tcl::mathop::+ {*}$shifts] / [llength $shifts] }] [expr { $fast_period - $period }]]
  say "   each endpoint: $out/endpoints.txt"
}

# SECTION 2
say ""
say [format "2. SETUP AT %.3f PS" $fast_period]
set failing [lmap entry $all_ends { if { [lindex $entry 1] < 0 } { set entry } else continue }]
set clk_failing [lmap entry $clk_ends { if { [lindex $entry 1] < 0 } { set entry } else continue }]
proc tns { entries } {
  return [tcl::mathop::+ 0.0 {*}[lmap entry $entries { lindex $entry 1 }]]
}
say [format "   %-22s %10s %10s %12s" "" "failing" "WNS" "TNS"]
say [format "   %-22s %10d %10.2f %12.2f" "all groups" [llength $failing] [expr { min(0, [lindex $all_ends 0 1]) }] [tns $failing]]
say [format "   %-22s %10d %10.2f %12.2f" "clk's group" [llength $clk_failing] [expr { min(0, [lindex $clk_ends 0 1]) }] [tns $clk_failing]]
say "   (endpoints counted once, at their worst path; the tool's own:)"
with_output_to_variable wns { report_wns -max -digits 2 }
with_output_to_variable tns { report_tns -max -digits 2 }
say "   [string trim $wns], [string trim $tns]"

say ""
say "   By unit, endpoints below 0 and below 30 ps (all groups, worst path to each)"
set tight [lmap entry $all_ends { if { [lindex $entry 1] < 30 } { set entry } else continue }]
set units [dict create]
foreach entry $tight {
  lassign $entry name slack
  set keys [list [unit $name]]
  if { [lane $name] ne "" } {
    lappend keys "[unit $name] [lane $name]"
  }
  foreach key $keys {
    dict update units $key row {
      if { ![info exists row] } {
        set row [list 0 0 $slack 0.0]
      }
      lassign $row below0 below30 worst sum
      incr below30
      if { $slack < 0 } {
        incr below0
        set sum [expr { $sum + $slack }]
      }
      set row [list $below0 $below30 [expr { min($worst, $slack) }] $sum]
    }
  }
}
say [format "   %-18s %8s %8s %10s %10s" unit "< 0" "< 30" worst TNS]
foreach key [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $key] below0 below30 worst sum
  set label [expr { [llength $key] > 1 ? "  [lindex $key 1]" : $key }]
  say [format "   %-18s %8d %8d %10.2f %10.2f" $label $below0 $below30 $worst $sum]
}
say [format "   %-18s %8d %8d" total [llength $failing] [llength $tight]]

say ""
say "   SRAM pins: worst slack of paths from or to each kind, and endpoints below 0 and below 30 ps"
say "   that these paths start or end (all groups)"
set srams [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    set at [sram_pin $pin]
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    if { $port eq "clk" } {
      continue
    }
    set way [expr { [get_property $pin direction] eq "output" ? "-from" : "-to" }]
    dict lappend srams [list {*}$at [expr { $way eq "-from" ? "start" : "end" }]] $pin
  }
}
if { [dict size $srams] == 0 } {
  fail "the database has no SRAM macro"
}
set kinds {"read data out" "address in" "write data in" "write enable in" "chip enable in"}
say [format "   %-28s %8s %8s %8s %8s %8s %5s %5s" macro rd_out addr_in wd_in we_in ce_in "< 0" "< 30"]
set sram_below0 0
set sram_below30 0
foreach macro [lsort -unique [lmap key [dict keys $srams] { lindex $key 0 }]] {
  set row [dict create]
  set below0 0
  set below30 0
  foreach key [lmap key [dict keys $srams] { if { [lindex $key 0] eq $macro } { set key } else continue }] {
    lassign $key macro kind side
    set ends [endpoints [expr { $side eq "start" ? "-from" : "-to" }] [dict get $srams $key]]
    if { [llength $ends] == 0 } {
      continue
    }
    incr below0 [llength [lmap entry $ends { if { [lindex $entry 1] < 0 } { set entry } else continue }]]
    incr below30 [llength [lmap entry $ends { if { [lindex $entry 1] < 30 } { set entry } else continue }]]
    dict set row $kind [format %.2f [lindex $ends 0 1]]
  }
  incr sram_below0 $below0
  incr sram_below30 $below30
  set cells [lmap kind $kinds { if { [dict exists $row $kind] } { dict get $row $kind } else { string cat - } }]
  say [format "   %-28s %8s %8s %8s %8s %8s %5d %5d" $macro {*}$cells $below0 $below30]
}
say [format "   %-73s %5d %5d" "total" $sram_below0 $sram_below30]

# SECTION 3
say ""
say [format "3. WORST 10 PATHS AT %.3f PS" $fast_period]
set worst10 [lrange $all_ends 0 9]
if { [llength $worst10] == 0 } {
  fail "no setup path at '$fast_sdc'"
}
# The cells of a path by family (the cell name without its drive and
# threshold), the longest run of one family, and the longest run of adder
# cells (full and half adders, majority, XOR and XNOR) one after another.
proc stages { path } {
  set families {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    lappend families [regsub {(x[0-9p]+[a-z]*)?_ASAP7_.*$} [get_property [get_cells -of_objects $pin] ref_name] ""]
  }
  set count [dict create]
  set adder_run 0
  set adder_longest 0
  set run 0
  set longest {0 -}
  set previous ""
  foreach family $families {
    dict incr count $family
    set adder_run [expr { [regexp {^(FA|HA|MAJ|XOR|XNOR)} $family] ? $adder_run + 1 : 0 }]
    set adder_longest [expr { max($adder_longest, $adder_run) }]
    set run [expr { $family eq $previous ? $run + 1 : 1 }]
    set previous $family
    if { $run > [lindex $longest 0] } {
      set longest [list $run $family]
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $count]]
  set mix [join [lmap {family n} [lrange $ranked 0 9] { string cat $n " " $family }] {, }]
  return [list [llength $families] $mix $longest $adder_longest]
}
set rank 0
foreach entry $worst10 {
  lassign $entry name slack path
  lassign [stages $path] count mix longest adders
  say [format "   %2d slack %7.2f arrival %7.2f required %7.2f" [incr rank] $slack \
    [get_property $path arrival] [get_property $path required]]
  say "      from [get_full_name [get_property $path startpoint]]"
  say "      to   $name"
  say "      $count cells: $mix"
  say "      longest run of one kind [lindex $longest 0] [lindex $longest 1], of adder/XOR cells $adders"
}
say ""
with_output_to_variable text { report_checks -path_delay max -path_group clk -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 2 }
set text [string trim $text]
if { $text eq "" } {
  fail "report_checks -format end gave nothing"
}
foreach line [split $text \n] {
  say "   $line"
}
set paths_file $out/paths.txt
file delete $paths_file
foreach entry [lrange $worst10 0 2] {
  lassign $entry name slack path
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {slew cap} -digits 2 >> $paths_file
}
if { ![file size $paths_file] } {
  fail "the paths report is empty"
}
say "   the worst 3 in full: $paths_file"

# SECTION 4
say ""
say "4. PORT PATHS, worst setup slack"
say [format "   %-18s %10s %10s %6s %8s  %s" "" [format "@%.3f" $period] [format "@%.3f" $fast_period] ends failing "worst path at the new period"]
foreach {label way patterns} $port_groups {
  lassign [dict get $ports_before $label] before
  lassign [dict get $ports_after $label] slack start end count failing
  say [format "   %-18s %10.2f %10.2f %6d %8d  %s -> %s" $label $before $slack $count $failing $start $end]
}

set stream [open $out/survey.txt w]
puts $stream [join $lines \n]
close $stream
puts "PASS $check: $out/survey.txt"
