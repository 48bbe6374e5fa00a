# CHAIN ORDER ON THE TREE
# Each chain keeps its flops, its first and its last flop. Between them the
# flops go by leaf net of the clock tree, the nets from the latest clock
# arrival at the fast corner to the earliest, and within a net from each
# flop to the nearest one left. A hop inside a leaf net shares the whole
# tree, and a hop between nets runs from a later to an earlier clock, so
# scan hold needs few buffers.
set block [ord::get_db_block]
set fast [lindex $::env(CORNERS) end]
set first_stage {(^|[./])meta(_reg)?($|[$\[])}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set first_stage $::env(SCAN_SYNC_FIRST_STAGE)
}

proc scan_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# The flop whose QN reaches an SI pin through buffers, "port" for a scan
# input, or "" for anything else (a tie)
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0 ? "port" : ""}]
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [expr {[[$driver getMTerm] getName] eq "QN" ? $inst : ""}]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}]
    if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [place_of $a] ax ay
  lassign [place_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# CHAINS AS STITCHED
set heads {}
set next [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst] || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set source [scan_source $inst]
  if {$source eq "port"} {
    lappend heads $inst
  } elseif {$source ne ""} {
    if {[dict exists $next [$source getName]]} {
      utl::error FLW 1520 "Scan order: [$source getName] drives two scan inputs."
    }
    dict set next [$source getName] $inst
  }
}
set chains {}
foreach head $heads {
  set chain [list $head]
  set flop $head
  while {[dict exists $next [$flop getName]]} {
    set flop [dict get $next [$flop getName]]
    lappend chain $flop
    if {[llength $chain] > 100000} {
      utl::error FLW 1521 "Scan order: a chain from [$head getName] loops."
    }
  }
  lappend chains $chain
}

# NEW ORDER
set dbu [$block getDbUnitsPerMicron]
set report {}
set total_before 0
set total_after 0
set hops_inside 0
set hops 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set groups [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net flops} $groups {
    set time [clock_arrival [get_name [lindex [get_property [get_pins [[lindex $flops 0] getName]/CLK] clocks] 0]] \
      [get_pins [[lindex $flops 0] getName]/CLK] $fast]
    if {$net eq [[[$first findITerm CLK] getNet] getName]} {
      set time 1e9
    } elseif {$net eq [[[$last findITerm CLK] getNet] getName]} {
      set time -1e9
    }
    lappend keyed [list $net $time]
  }
  # Nets whose arrivals lie within one band go by the x of their first flop,
  # alternating in direction, to keep hops short.
  set band [expr {[info exists ::env(SCAN_ARRIVAL_BAND)] ? $::env(SCAN_ARRIVAL_BAND) : 0}]
  if {$band > 0} {
    set banded {}
    foreach entry $keyed {
      lassign $entry net time
      set slot [expr {abs($time) > 1e8 ? $time : floor($time / $band)}]
      lappend banded [list $net $time $slot [lindex [place_of [lindex [dict get $groups $net] 0]] 0]]
    }
    set keyed {}
    set index 0
    foreach slot [lsort -real -decreasing -unique [lmap entry $banded {lindex $entry 2}]] {
      set members [lsearch -all -inline -real -index 2 $banded $slot]
      set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 3 $members] {
        lappend keyed [list [lindex $entry 0] [expr {-$index}]]
      }
      incr index
    }
  }
  set order [list $first]
  foreach entry [lsort -real -decreasing -index 1 $keyed] {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left] > 0} {
      set best 0
      for {set i 1} {$i < [llength $left]} {incr i} {
        if {[distance [lindex $order end] [lindex $left $i]] < [distance [lindex $order end] [lindex $left $best]]} {
          set best $i
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last
  if {[regexp $first_stage [$last getName]]} {
    utl::error FLW 1522 "Scan order: a chain ends on the first synchronizer stage [$last getName]."
  }

  # Stitch
  set old_nets {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set si [[lindex $order $i] findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
  }
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0
           && [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [scan_flop [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : [continue]}}] 0]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }

  set before 0
  set after 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr before [distance [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]
    incr after [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]
    set same [expr {[[[lindex $order $i] findITerm CLK] getNet] eq [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]}]
    incr hops_inside $same
    incr hops
  }
  incr total_before $before
  incr total_after $after
  lappend report [format "chain from %s, %d flops, %d leaf nets, %.0f um (was %.0f), ends on %s" [$first getName] \
    [llength $order] [dict size $groups] [expr {double($after) / $dbu}] [expr {double($before) / $dbu}] [$last getName]]
  lappend report {*}[lmap flop $order { string cat "  " [$flop getName] }]
}
utl::info FLW 1523 [format "Scan order: %d chains, %d of %d hops inside a leaf net, %.0f um of hops (was %.0f)." \
  [llength $chains] $hops_inside $hops [expr {double($total_after) / $dbu}] [expr {double($total_before) / $dbu}]]
set stream [open $::env(REPORTS_DIR)/4_scan_order.rpt w]
puts $stream [join $report \n]
close $stream
estimate_parasitics -placement
