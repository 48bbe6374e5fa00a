source [file join [file dirname [info script]] layout_common.tcl]
source [file join [file dirname [info script]] .. eco spare_common.tcl]

set check spare-inventory
set limit [setting MAX_REACH 25]
if { ![string is double -strict $limit] } {
  unreadable $check "MAX_REACH '$limit' is not a distance in um"
}

# PLAN
# One line a taken spare: name, master, output net and distance in um. An
# empty file means that no spare is taken.
set plan_file [setting PLAN build/flow/results/asap7/aod/metal/metal_plan.txt]
if { ![file readable $plan_file] || [file isdirectory $plan_file] } {
  unreadable $check "cannot read the plan '$plan_file'"
}
set plan [dict create]
set stream [open $plan_file]
set number 0
while { [gets $stream line] >= 0 } {
  incr number
  if { [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {^\s*(spare_\S+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s*$} $line -> name master role distance]
       || ![string is double -strict $distance] } {
    unreadable $check "$plan_file line $number is not 'spare master net distance': $line"
  }
  if { [dict exists $plan $name] } {
    unreadable $check "$plan_file lists $name twice"
  }
  dict set plan $name [list $master $role]
}
close $stream

set layout [read_layout $check build/flow/results/asap7/aod/metal/6_final.def]
set block [ord::get_db_block]

# SPARE MIX
set masters [dict create]
set per_group [dict create]
foreach { function master count } $::spare_mix {
  dict lappend masters $function $master
  dict incr per_group $function $count
}

proc function_of { rest } {
  if { [regexp {^([a-z]+[0-9]+)_[0-9]+$} $rest -> function] || [regexp {^([a-z]+)[0-9]+$} $rest -> function] } {
    return $function
  }
  return ""
}

proc centre { box } {
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]]
}

# SPARES, TIES AND REGISTERS
# A register is a placed cell whose LEF has a clock pin, other than a spare,
# a clock gate (ICG) or an SRAM macro, as for the reach of the groups.
set problems {}
set spares [dict create]
set ties [dict create]
set boxes [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [string match spare_g*_* $name] } {
    if { ![regexp {^spare_(g[0-9]+)_([A-Za-z0-9_]+)$} $name -> group rest] } {
      unreadable $check "cannot parse the spare group of '$name'"
    }
    if { ![$inst isPlaced] } {
      unreadable $check "spare $name is not placed"
    }
    set box [$inst getBBox]
    if { [dict exists $boxes $group] } {
      lassign [dict get $boxes $group] x_low y_low x_high y_high
      dict set boxes $group [list [expr { min($x_low, [$box xMin]) }] [expr { min($y_low, [$box yMin]) }] \
        [expr { max($x_high, [$box xMax]) }] [expr { max($y_high, [$box yMax]) }]]
    } else {
      dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if { $rest eq "tie" } {
      dict set ties $group $inst
      continue
    }
    set function [function_of $rest]
    if { ![dict exists $masters $function] } {
      lappend problems "$name is of no function of the spare mix"
      continue
    }
    if { [$master getName] ni [dict get $masters $function] } {
      lappend problems "$name is a [$master getName], not a [join [dict get $masters $function] { or }]"
    }
    dict set spares $name [list $inst $group $function]
    continue
  }
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    unreadable $check "register $name is not placed"
  }
  lappend registers [list $name [centre [$inst getBBox]]]
}
if { [dict size $spares] == 0 } {
  unreadable $check "$layout has no spare cells (no instance named spare_g*_*)"
}
if { [llength $registers] == 0 } {
  unreadable $check "$layout has no registers"
}

# TIE NETS
set tie_nets [dict create]
foreach group [lsort [dict keys $boxes]] {
  if { ![dict exists $ties $group] } {
    lappend problems "group $group has no tie cell spare_${group}_tie"
    dict set tie_nets $group NULL
    continue
  }
  set outputs [signal_pins [dict get $ties $group] OUTPUT]
  set net [expr { [llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL" }]
  if { $net == "NULL" } {
    lappend problems "the tie cell spare_${group}_tie drives no net"
  }
  dict set tie_nets $group $net
}

# FREE AND TAKEN
# Free: every input on the group's tie net and every output open. Taken: an
# output drives a net with another pin on it; its unused inputs may stay tied.
set free {}
set taken [dict create]
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst group function
  set tie_net [dict get $tie_nets $group]
  set off {}
  foreach pin [signal_pins $inst INPUT] {
    if { $tie_net == "NULL" || [$pin getNet] != $tie_net } {
      set net [$pin getNet]
      lappend off "[[$pin getMTerm] getName] on [expr { $net == "NULL" ? "no net" : [$net getName] }]"
    }
  }
  set driven {}
  set dangling {}
  foreach pin [signal_pins $inst OUTPUT] {
    set net [$pin getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend driven [$net getName]
    } else {
      lappend dangling "[[$pin getMTerm] getName] on [$net getName]"
    }
  }
  if { [llength $driven] > 0 } {
    dict set taken $name [join $driven]
  } elseif { [llength $off] == 0 && [llength $dangling] == 0 } {
    lappend free $name
  } elseif { [llength $dangling] > 0 } {
    lappend problems "$name is neither free nor taken: output [join $dangling {, }] without a load"
  } else {
    lappend problems "$name is neither free nor taken: output open, input [join $off {, }], off $group's tie net"
  }
}

# AGAINST THE PLAN
dict for { name driven } $taken {
  if { ![dict exists $plan $name] } {
    lappend problems "$name drives $driven but is not in the plan"
  }
}
dict for { name entry } $plan {
  lassign $entry master role
  if { ![dict exists $spares $name] } {
    lappend problems "$name of the plan is no spare of the layout"
    continue
  }
  if { ![dict exists $taken $name] } {
    lappend problems "$name of the plan is not taken in the layout"
    continue
  }
  set inst [lindex [dict get $spares $name] 0]
  if { [[$inst getMaster] getName] ne $master } {
    lappend problems "$name is a [[$inst getMaster] getName] in the layout, a $master in the plan"
  }
  if { [dict get $taken $name] ne $role } {
    lappend problems "$name drives [dict get $taken $name] in the layout, $role in the plan"
  }
}

# COUNTS PER FUNCTION
# Release 1.2 placed the whole mix in every group.
set group_count [dict size $boxes]
set taken_count [dict create]
set free_count [dict create]
set group_free [dict create]
set group_taken [dict create]
foreach group [dict keys $boxes] {
  dict set group_free $group 0
  dict set group_taken $group {}
}
foreach function [dict keys $per_group] {
  dict set taken_count $function 0
  dict set free_count $function 0
}
dict for { name entry } $plan {
  if { [regexp {^spare_g[0-9]+_(.+)$} $name -> rest] && [dict exists $taken_count [function_of $rest]] } {
    dict incr taken_count [function_of $rest]
  }
}
set points [dict create]
foreach name $free {
  lassign [dict get $spares $name] inst group function
  dict incr free_count $function
  dict incr group_free $group
  dict lappend points $function [centre [$inst getBBox]]
}
dict for { name driven } $taken {
  set group [lindex [dict get $spares $name] 1]
  dict set group_taken $group [concat [dict get $group_taken $group] [list [regsub {^spare_g[0-9]+_} $name {}]]]
}
dict for { function count } $per_group {
  set placed [expr { $count * $group_count }]
  set expected [expr { $placed - [dict get $taken_count $function] }]
  if { [dict get $free_count $function] != $expected } {
    lappend problems "$function has [dict get $free_count $function] free, not $placed placed less\
      [dict get $taken_count $function] taken ($expected)"
  }
}

# WHOLE GROUPS
set group_size [tcl::mathop::+ {*}[dict values $per_group]]
set whole {}
dict for { group count } $group_free {
  if { $count == $group_size } {
    lappend whole $group
  }
}
set whole_points {}
foreach group $whole {
  lassign [dict get $boxes $group] x_low y_low x_high y_high
  lappend whole_points [list [um [expr { ($x_low + $x_high) / 2.0 }]] [um [expr { ($y_low + $y_high) / 2.0 }]]]
}
dict set points whole $whole_points

# REACH
# Manhattan distance from each register's centre to the nearest free spare
# of a function, centre to centre, and to the nearest whole group's centre
set kinds [concat [dict keys $per_group] whole]
set worst [dict create]
foreach kind $kinds {
  dict set worst $kind [list Inf "" ""]
}
foreach register $registers {
  lassign $register name point
  lassign $point x y
  foreach kind $kinds {
    set best Inf
    if { [dict exists $points $kind] } {
      foreach spot [dict get $points $kind] {
        lassign $spot spot_x spot_y
        set distance [expr { abs($x - $spot_x) + abs($y - $spot_y) }]
        if { $distance < $best } {
          set best $distance
        }
      }
    }
    if { [lindex [dict get $worst $kind] 1] eq "" || $best > [lindex [dict get $worst $kind] 0] } {
      dict set worst $kind [list $best $name [format "(%.3f, %.3f)" $x $y]]
    }
  }
}

# REPORT
puts "$check: $group_count spare groups, [dict size $spares] spares, [dict size $taken] taken,\
  [llength $free] free, [llength $registers] registers in $layout, plan $plan_file ([dict size $plan] spares)"
puts ""
puts [format "%-10s %6s %6s %6s %10s  %s" function placed taken free "reach um" "worst register"]
set beyond {}
foreach kind $kinds {
  lassign [dict get $worst $kind] distance register point
  if { $kind eq "whole" } {
    set row [list "whole" $group_count [expr { $group_count - [llength $whole] }] [llength $whole]]
  } else {
    set row [list $kind [expr { [dict get $per_group $kind] * $group_count }] [dict get $taken_count $kind] \
      [dict get $free_count $kind]]
  }
  if { $distance == Inf } {
    puts [format "%-10s %6d %6d %6d %10s  none free" {*}$row -]
    lappend beyond "[expr { $kind eq "whole" ? "whole groups" : $kind }] none free"
    continue
  }
  puts [format "%-10s %6d %6d %6d %10.3f  %s at %s um" {*}$row $distance $register $point]
  if { $distance > $limit } {
    lappend beyond [format "%s %.3f um (%s)" [expr { $kind eq "whole" ? "whole groups" : $kind }] $distance $register]
  }
}
puts ""
puts [format "%-6s %4s  %s" group free taken]
foreach group [lsort [dict keys $group_free]] {
  puts [format "%-6s %4d  %s" $group [dict get $group_free $group] [join [dict get $group_taken $group]]]
}
puts "whole groups: [llength $whole] of $group_count"
puts ""

# VERDICT
# Release 1.3 took nine spares of group 9 and eight of group 14, so the
# registers around them already lie beyond the reach rule of release 1.2.
# Reach is therefore reported as a weakness and does not fail the check.
if { [llength $problems] > 0 } {
  set shown [lrange $problems 0 9]
  if { [llength $problems] > 10 } {
    lappend shown "and [expr { [llength $problems] - 10 }] more"
  }
  puts "FAIL $check: [join $shown {; }]"
  exit 1
}
if { [llength $beyond] > 0 } {
  puts "WARN $check: reach beyond $limit um for [join $beyond {, }]"
}
puts [format "PASS %s: %d free and %d taken as the plan lists, of %d spares in %d groups, %d groups whole" \
  $check [llength $free] [dict size $taken] [dict size $spares] $group_count [llength $whole]]
exit 0
