source [file join [file dirname [info script]] clock_nets.tcl]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# same net as the nearest driver of registers that is reached from the SRAM's
# former net through buffers alone. The SRAM is then clocked about as that
# driver's registers are. Leaves behind a clock gate are never taken, since
# their clock stops. An SRAM clock pin loads as much as a leaf net, so the
# buffer is the strongest of the leaf drivers' masters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaf drivers of registers
set roots [lsort -unique [lmap entry $::sram_clocks {lindex $entry 2}]]
foreach root_name $roots {
  set drivers($root_name) {}
  dict for {net kind} [clock_network [list [$block findNet $root_name]] 1] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[clock_pin_is [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] is_register_clock]} {
        incr registers
      }
    }
    if {$kind eq "leaf" && $registers > 0 && $driver ne ""} {
      lappend drivers($root_name) $driver
    }
  }
}
# Buffer master
set master ""
foreach root_name $roots {
  foreach driver $drivers($root_name) {
    set candidate [$driver getMaster]
    if {$master eq "" || [$candidate getWidth] > [$master getWidth]} {
      set master $candidate
    }
  }
}
# Buffers
set buffers {}
set index 0
foreach entry $::sram_clocks {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set neighbour ""
  set neighbour_distance 0
  foreach driver $drivers($root_name) {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$neighbour eq "" || $distance < $neighbour_distance} {
      set neighbour $driver
      set neighbour_distance $distance
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 1002 "Clock tree: no leaf driver of $root_name for $inst_name/$pin_name."
  }
  set feed ""
  foreach neighbour_pin [$neighbour getITerms] {
    if {[$neighbour_pin isInputSignal] && [$neighbour_pin getNet] ne "NULL"} {
      set feed [$neighbour_pin getNet]
    }
  }

  # The buffer stands just outside the macro on the side of the pin, and
  # legalizing moves it onto the rows.
  set macro_box [$macro getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  set name clkbuf_sram_${index}_$root_name
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_${index}_$root_name]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $feed
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  lappend buffers [list $buffer $inst_name/$pin_name $root_name [$neighbour getName] $neighbour_distance]
  incr index
}
global_connect
detailed_placement

# FEED LEVEL
# A buffer far from the leaf driver beside it comes late, from the long wire
# and the load it adds. Its feed moves up the tree one level at a time while
# that brings the SRAM nearer to the mean arrival of the registers at the
# slow corner.
set corner [lindex $::env(CORNERS) 0]
estimate_parasitics -placement
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -clock_pins]
  set times {}
  for {set i 0} {$i < [llength $registers]} {incr i 8} {
    set time [clock_arrival [get_full_name $clock] [lindex $registers $i] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  foreach source [get_property $clock sources] {
    set clock_of([get_full_name $source]) [get_full_name $clock]
    set target([get_full_name $source]) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
}
proc feed_pin {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}
proc feed_above {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [clock_cell_is [[[$pin getInst] getMaster] getName] is_buffer]} {
      return [[feed_pin [$pin getInst]] getNet]
    }
  }
  return ""
}
set report {}
foreach entry $buffers {
  lassign $entry buffer pin_name root_name neighbour_name neighbour_distance
  set clock $clock_of($root_name)
  set pin [get_pins $pin_name]
  set offset [expr {[clock_arrival $clock $pin $corner] - $target($root_name)}]
  set levels 0
  while {$offset > 0} {
    set feed [[feed_pin $buffer] getNet]
    set above [feed_above $feed]
    if {$above eq "" || $above eq "NULL"} {
      break
    }
    [feed_pin $buffer] disconnect
    [feed_pin $buffer] connect $above
    estimate_parasitics -placement
    set moved [expr {[clock_arrival $clock $pin $corner] - $target($root_name)}]
    if {abs($moved) >= abs($offset)} {
      [feed_pin $buffer] disconnect
      [feed_pin $buffer] connect $feed
      estimate_parasitics -placement
      break
    }
    set offset $moved
    incr levels
  }
  set_dont_touch [get_cells [$buffer getName]]
  lappend report [format "%s by %s (%s) beside %s %.1f um away, fed %d levels up, %+.1f ps from the mean at %s" \
    $pin_name [$buffer getName] [[$buffer getMaster] getName] $neighbour_name [expr {$neighbour_distance / double($dbu)}] \
    $levels $offset $corner]
}
# TRUNK DRIVERS UNDER SRAM FEEDS
# A feed moved up the tree can load a small trunk buffer with several SRAM
# buffers, which slows every leaf below it: four on one BUFx2 once put a port
# register 51 ps behind the mean. Such a driver takes the SRAM buffers' master
# once its output slew at the slow corner passes 60 ps, the sign-off limit at
# register clock pins.
set feeds {}
foreach entry $buffers {
  lappend feeds [[feed_pin [lindex $entry 0]] getNet]
}
foreach feed [lsort -unique $feeds] {
  foreach pin [$feed getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    set slew [get_property [get_pins [$driver getName]/[[$pin getMTerm] getName]] slew_max]
    if {$slew > 60.0 && [clock_cell_is [[$driver getMaster] getName] is_buffer]
        && [[$driver getMaster] getWidth] < [$master getWidth]} {
      set old_master [[$driver getMaster] getName]
      replace_cell [get_cells [$driver getName]] [$master getName]
      lappend report [format "%s (%s) drives %s at %.1f ps, now %s" [$driver getName] $old_master \
        [$feed getName] $slew [$master getName]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

foreach line $report {
  utl::info FLW 1003 "Clock tree: $line."
}

# TRUNK NETS
# Every net of the tree above the leaf drivers gets the rule CLOCK_TRUNK.
# The global router keeps these nets on the trunk layers, and the rule is how
# later checks find them. The rule keeps the layers' own widths and spacings:
# double spacing pushed pieces of the trunks down to M5 beside crowded pins.
create_ndr -name CLOCK_TRUNK -spacing *1 -width *1
set rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunks [clock_trunk_nets]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
utl::info FLW 1004 "Clock tree: [llength $trunks] trunk nets carry CLOCK_TRUNK, on $::env(CLOCK_TRUNK_LAYERS)."

# The clock layer range binds the global router only. The detailed router
# took short trunks, such as a clock gate's output to its first buffer, from
# pin to pin on M2 and M3, and stepped between M6 tracks on M5. The trunk
# nets therefore get their layers as single nets too, in CLOCK_TRUNK_TCL.
set ::clock_trunk_nets [lmap net $trunks {$net getName}]
if {[env_var_exists_and_non_empty CLOCK_TRUNK_TCL]} {
  source $::env(CLOCK_TRUNK_TCL)
  utl::info FLW 1008 "Clock tree: [llength $::clock_trunk_nets] trunk nets kept to $::env(CLOCK_TRUNK_LAYERS) as single nets."
} else {
  utl::warn FLW 1009 "Clock tree: no CLOCK_TRUNK_TCL, so the detailed router may take trunk nets below $::env(CLOCK_TRUNK_LAYERS)."
}

# LEAF NETS
# The leaves stay on the low layers. Giving one net its own layers takes a
# command of the router's own, so the tools keep that hook, in CLOCK_LEAF_TCL.
set ::clock_leaf_nets {}
dict for {net kind} [clock_network] {
  if {$kind eq "leaf"} {
    lappend ::clock_leaf_nets [$net getName]
  }
}
if {[env_var_exists_and_non_empty CLOCK_LEAF_TCL]} {
  source $::env(CLOCK_LEAF_TCL)
  utl::info FLW 1006 "Clock tree: [llength $::clock_leaf_nets] leaf nets kept to $::env(CLOCK_LEAF_LAYERS)."
} else {
  utl::warn FLW 1007 "Clock tree: no CLOCK_LEAF_TCL, so the [llength $::clock_leaf_nets] leaf nets take the signal layers."
}

# PORT BUDGETS AND REPAIR
# The SDC counts the port delays from the mean clock arrival at the
# registers once the tree is built, so it is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
foreach line [corner_slack] {
  utl::info FLW 1005 "Clock tree: $line."
}
report_clock_skew
clock_report $::env(REPORTS_DIR)/4_clocks.rpt
