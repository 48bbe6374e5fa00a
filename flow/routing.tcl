source [file join [file dirname [info script]] tracks.tcl]

# The scan enable reaches every SE pin through a tree of buffers, or of
# inverters in pairs, which timing repair may build.
proc check_scan_enable {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set levels 0
  set buffers 0
  set reached 0
  set widest 0
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          incr reached
        } elseif {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]
                  || [get_property [lindex [get_lib_cells */$master] 0] is_inverter]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set queue $next
    incr levels
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      incr total
    }
  }
  utl::info FLW 966 "Scan enable: $buffers buffers and inverters in $levels levels, at most $widest loads a net, $reached of $total SE pins."
  if {$reached != $total} {
    utl::error FLW 967 "Scan enable: [expr {$total - $reached}] SE pins are not on the buffer tree of $port."
  }
}

# Every shape of a routed net, vias by their metal and cut boxes, as lists
# of layer, xMin, yMin, xMax, yMax and a flag for via boxes.
proc net_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                         [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 1]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
    }
  }
  return $boxes
}

# Signal wires keep off the reserved tracks and stay on or below the top
# signal layer. Trunk nets run on the trunk layers, apart from vias and short
# ways into pins; their length on each layer is reported, and a piece of wire
# off the trunk layers longer than stub_length fails.
proc check_signal_wires {top_layer trunk_range stub_length} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [lmap name [split $trunk_range -] {[$tech findLayer $name] getRoutingLevel}] bottom top
  set trunk_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
      lappend trunk_layers [$layer getName]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set stub [expr {round($stub_length * $dbu)}]
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set reserved($layer_name) [reserved_tracks $layer_name]
    set horizontal($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half($layer_name) [expr {[$layer getWidth] / 2}]
  }
  set on_reserved 0
  set above 0
  set trunk_nets 0
  set long_stubs 0
  set trunk_length [dict create]
  set leaf_length [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"}]
    incr trunk_nets $trunk
    foreach box [net_boxes $net] {
      lassign $box layer_name x1 y1 x2 y2 via
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr above
      }
      if {[info exists reserved($layer_name)]} {
        set low [expr {$horizontal($layer_name) ? $y1 : $x1}]
        set high [expr {$horizontal($layer_name) ? $y2 : $x2}]
        set index [lsearch -bisect -integer $reserved($layer_name) [expr {$high + $half($layer_name) - 1}]]
        if {$index >= 0 && [lindex $reserved($layer_name) $index] + $half($layer_name) > $low} {
          incr on_reserved
          if {$on_reserved <= 10} {
            utl::warn FLW 968 "Wires: [$net getName] has a $layer_name shape on a reserved track."
          }
        }
      }
      if {!$via && [$net getSigType] eq "CLOCK"} {
        set length [expr {max($x2 - $x1, $y2 - $y1) / double($dbu)}]
        set lengths [expr {$trunk ? "trunk_length" : "leaf_length"}]
        if {![dict exists [set $lengths] $layer_name]} {
          dict set $lengths $layer_name 0.0
        }
        dict set $lengths $layer_name [expr {[dict get [set $lengths] $layer_name] + $length}]
      }
      if {$trunk && !$via} {
        if {$layer_name ni $trunk_layers && max($x2 - $x1, $y2 - $y1) > $stub} {
          incr long_stubs
          if {$long_stubs <= 10} {
            utl::warn FLW 969 [format "Wires: trunk net %s runs %.2f um on %s." [$net getName] $length $layer_name]
          }
        }
      }
    }
  }
  set lengths [lmap {layer length} [lsort -stride 2 -index 0 $trunk_length] {format "%s %.1f" $layer $length}]
  utl::info FLW 973 "Wires: $trunk_nets trunk nets, wire length in um by layer: [join $lengths {, }]."
  set lengths [lmap {layer length} [lsort -stride 2 -index 0 $leaf_length] {format "%s %.1f" $layer $length}]
  utl::info FLW 976 "Wires: other clock nets, wire length in um by layer: [join $lengths {, }]."
  set faults [expr {$on_reserved + $above + $long_stubs}]
  if {$faults > 0} {
    utl::error FLW 974 "Wires: $on_reserved signal shapes on reserved tracks, $above above $top_layer,\
      $long_stubs trunk pieces off $trunk_layers longer than $stub_length um."
  }
  utl::info FLW 975 "Wires: no signal shape on a reserved track or above $top_layer, trunks on [join $trunk_layers {, }]."
}
