source [file join [file dirname [info script]] layout_common.tcl]

set layout [read_layout spare-reach build/flow/results/asap7/aod/spare/6_final.def]
set limit [setting MAX_REACH 25]
if { ![string is double -strict $limit] } {
  unreadable spare-reach "MAX_REACH '$limit' is not a distance in um"
}
set block [ord::get_db_block]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc at { point } {
  lassign $point x y
  return [format "(%.3f, %.3f)" [um $x] [um $y]]
}

# SPARE GROUPS AND REGISTERS
# A register is a placed cell whose LEF has a clock pin, other than a spare,
# a clock gate (ICG) or an SRAM macro; the DEF is read without Liberty.
set boxes [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match spare_g*_* $name] } {
    if { ![regexp {^spare_(g[0-9]+)_[A-Za-z0-9_]+$} $name -> group] } {
      unreadable spare-reach "cannot parse the spare group of '$name'"
    }
    if { ![$inst isPlaced] } {
      unreadable spare-reach "spare $name is not placed"
    }
    set box [$inst getBBox]
    if { [dict exists $boxes $group] } {
      lassign [dict get $boxes $group] x_low y_low x_high y_high
      dict set boxes $group [list [expr { min($x_low, [$box xMin]) }] [expr { min($y_low, [$box yMin]) }] \
        [expr { max($x_high, [$box xMax]) }] [expr { max($y_high, [$box yMax]) }]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    unreadable spare-reach "register $name is not placed"
  }
  lappend registers [list $name [centre [$inst getBBox]]]
}
if { [dict size $boxes] == 0 } {
  unreadable spare-reach "$layout has no spare groups (no instance named spare_g*_*)"
}
if { [llength $registers] == 0 } {
  unreadable spare-reach "$layout has no registers"
}

set groups [dict map { group box } $boxes {
  lassign $box x_low y_low x_high y_high
  list [expr { ($x_low + $x_high) / 2.0 }] [expr { ($y_low + $y_high) / 2.0 }]
}]

# REACH
# Manhattan distance from each register's centre to the nearest group's
set reaches {}
foreach register $registers {
  lassign $register name point
  lassign $point x y
  set best Inf
  foreach { group spot } $groups {
    lassign $spot group_x group_y
    set distance [expr { abs($x - $group_x) + abs($y - $group_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $group
    }
  }
  lappend reaches [list $name $point $nearest [um $best]]
}
set reaches [lsort -real -decreasing -index 3 $reaches]

# Registers beyond 22 um are counted but pass.
set margin 22
set near 0
set beyond {}
foreach reach $reaches {
  if { [lindex $reach 3] > $margin } {
    incr near
  }
  if { [lindex $reach 3] > $limit } {
    lappend beyond $reach
  }
}

# REPORT
lassign [lindex $reaches 0] worst point group distance
puts "spare-reach: [dict size $groups] spare groups, [llength $reaches] registers in $layout"
puts [format "worst register %s at %s um: %.3f um from group %s at %s um" \
  $worst [at $point] $distance $group [at [dict get $groups $group]]]
puts "registers beyond $margin um: $near"

# VERDICT
if { [llength $beyond] == 0 } {
  puts [format "PASS spare-reach: all %d registers within %s um of one of %d spare groups, worst %.3f um (%s, group %s)" \
    [llength $reaches] $limit [dict size $groups] $distance $worst $group]
  exit 0
}
set shown [lmap reach [lrange $beyond 0 9] {
  lassign $reach name point nearest far
  format "%s %.3f um from %s" $name $far $nearest
}]
if { [llength $beyond] > 10 } {
  lappend shown "and [expr { [llength $beyond] - 10 }] more"
}
puts "FAIL spare-reach: [llength $beyond] of [llength $reaches] registers lie beyond $limit um of every spare group:\
  [join $shown {, }]"
exit 1
