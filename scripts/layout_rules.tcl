source [file join [file dirname [info script]] layout_common.tcl]

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set layout [read_layout layout-rules build/flow/results/asap7/aod/base/6_final.def]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict { passed check detail } {
  puts "[expr { $passed ? {PASS} : {FAIL} }] $check: $detail"
  if { !$passed } {
    incr ::failures
  }
}

proc sample { items } {
  set shown [join [lrange $items 0 2] ", "]
  if { [llength $items] > 3 } {
    append shown ", and [expr { [llength $items] - 3 }] more"
  }
  return $shown
}

proc supply { net } {
  return [expr { [$net getSigType] in {POWER GROUND} }]
}

# Layer, box and kind (segment or via) of every routed metal shape of a net
proc shapes_of { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if { [[$box getTechLayer] getType] eq "ROUTING" } {
            lappend shapes [list [$box getTechLayer] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] via]
          }
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] segment]
      }
    }
  }
  return $shapes
}

proc at { box } {
  lassign $box x_low y_low
  return [format "(%.3f, %.3f)" [um $x_low] [um $y_low]]
}

# ROUTED WIRES
set routed 0
foreach net [$block getNets] {
  if { ![supply $net] && [$net getWire] != "NULL" } {
    incr routed
  }
}

# RESERVED TRACKS
# Track 3 of every group of four on M6 and M7, counted from the die corner in
# the kit's track grid, as the flow's platform copy leaves them out. A wire of
# minimum width on such a track must keep the LEF's spacing to every shape of
# the block, so no shape may come closer to the track's centre line than half
# that width plus the spacing that the table asks beside the shape.
set every [setting RESERVED_EVERY 4]
set index [setting RESERVED_INDEX 3]
set tracks_file [setting TRACKS_FILE $platform/openRoad/make_tracks.tcl]
if { [catch { open $tracks_file } stream] } {
  unreadable reserved-tracks "cannot read the kit's track grid '$tracks_file'"
}
set grid [read $stream]
close $stream
set die [$block getDieArea]
set reserved [dict create]
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set axis [expr { [$layer getDirection] eq "HORIZONTAL" ? "y" : "x" }]
  if { ![regexp -line "^make_tracks $name .*-${axis}_offset (\\S+) -${axis}_pitch (\\S+)" $grid -> offset pitch] } {
    unreadable reserved-tracks "no $name tracks in $tracks_file"
  }
  set low [expr { $axis eq "y" ? [$die yMin] : [$die xMin] }]
  set first [expr { $low + round(($offset + $index * $pitch) * $dbu) }]
  set period [expr { round($every * $pitch * $dbu) }]
  dict set reserved $layer [list $axis $first $period [expr { [$layer getWidth] / 2 }] $name]
}

# Signal wires and vias, supply wires and vias, block pins, and the whole
# outline of a macro that has any shape on the layer
proc track_shapes { layers } {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    if { ![supply $net] } {
      foreach shape [shapes_of $net] {
        lassign $shape layer box
        if { $layer in $layers } {
          lappend shapes [list $layer $box [$net getName]]
        }
      }
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          if { [$sbox getTechLayer] in $layers } {
            lappend shapes [list [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName]]
          }
          continue
        }
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] in $layers } {
            lappend shapes [list [$box getTechLayer] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] [$net getName]]
          }
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] in $layers } {
          lappend shapes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "pin [$term getName]"]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set box [$inst getBBox]
    foreach layer [lsort -unique [lmap geometry $boxes { $geometry getTechLayer }]] {
      if { $layer in $layers } {
        lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "macro [$inst getName]"]
      }
    }
  }
  return $shapes
}

set shapes [track_shapes [dict keys $reserved]]
set counted [dict create]
set close {}
foreach shape $shapes {
  lassign $shape layer box owner
  lassign [dict get $reserved $layer] axis first period half name
  lassign $box x_low y_low x_high y_high
  set low [expr { $axis eq "y" ? $y_low : $x_low }]
  set high [expr { $axis eq "y" ? $y_high : $x_high }]
  set width [expr { min($x_high - $x_low, $y_high - $y_low) }]
  set clearance [expr { $half + [$layer getSpacing [expr { max($width, [$layer getWidth]) }]] }]
  dict incr counted $name
  # The first reserved track beyond the shape's lower edge less the clearance
  set track [expr { $first + $period * (int(floor(double($low - $clearance - $first) / $period)) + 1) }]
  if { $track < $high + $clearance } {
    set gap [expr { $track < $low ? $low - $track : ($track > $high ? $track - $high : 0) }]
    lappend close [format "%s on %s at %s, %.3f um from the track's centre where %.3f um is needed" \
      $owner $name [at $box] [um $gap] [um $clearance]]
  }
}
set where [lmap {layer entry} $reserved {
  lassign $entry axis first period half name
  format "%s %s = %.3f + %.3fk um" $name $axis [um $first] [um $period]
}]
if { $routed == 0 } {
  verdict 0 reserved-tracks "$layout has no routed signal wires, so there is nothing to check"
} elseif { ![dict exists $counted M6] || ![dict exists $counted M7] } {
  verdict 0 reserved-tracks "no shapes on M6 or M7 to check ([dict size $counted] layers)"
} elseif { [llength $close] == 0 } {
  verdict 1 reserved-tracks "no shape within the clearance of a reserved track ([join $where {, }]);\
    [dict get $counted M6] shapes on M6 and [dict get $counted M7] on M7 in $routed routed nets, the grid and the pins"
} else {
  verdict 0 reserved-tracks "[llength $close] shapes within the clearance of reserved tracks: [sample $close]"
}

# PADDING
# The masters are found as the flow's padding hook finds them: no clock pin,
# no internal state and four or more inputs, by Liberty.
set libs [setting LIBERTY [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{L,SL}VT_SS_*.lib*]]
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    unreadable padding "cannot read the Liberty file '$lib': $message"
  }
}
set padded [dict create]
foreach cell [get_lib_cells */*] {
  set inputs 0
  set combinational 1
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if { $direction eq "internal" || [get_property $port is_clock] } {
      set combinational 0
      break
    }
    if { $direction eq "input" } {
      incr inputs
    }
  }
  if { $combinational && $inputs >= 4 } {
    dict set padded [get_name $cell] 1
  }
}

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [[$row getSite] getWidth]
}
set by_row [dict create]
set off_row 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $rows [$box yMin]] } {
    incr off_row
    continue
  }
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set crowded {}
set overlaps 0
set padded_cells 0
foreach {y cells} $by_row {
  set site [dict get $rows $y]
  set cells [lsort -integer -index 0 $cells]
  set previous_end ""
  for { set i 0 } { $i < [llength $cells] } { incr i } {
    lassign [lindex $cells $i] x_low x_high inst
    if { $previous_end ne "" && $x_low < $previous_end } {
      incr overlaps
    }
    set previous_end [expr { $previous_end eq "" ? $x_high : max($previous_end, $x_high) }]
    if { ![dict exists $padded [[$inst getMaster] getName]] } {
      continue
    }
    incr padded_cells
    set left [expr { $i > 0 ? $x_low - [lindex $cells [expr { $i - 1 }] 1] : $site }]
    set right [expr { $i < [llength $cells] - 1 ? [lindex $cells [expr { $i + 1 }] 0] - $x_high : $site }]
    if { $left < $site || $right < $site } {
      lappend crowded "[$inst getName] ([[$inst getMaster] getName]) at [at [list $x_low $y]]"
    }
  }
}
if { $overlaps > 0 || $off_row > 0 } {
  verdict 0 padding "placement is not legal: $overlaps overlapping cells, $off_row cells off the rows"
} elseif { [dict size $padded] == 0 || [llength $libs] == 0 } {
  unreadable padding "no padded masters found in the Liberty files"
} elseif { [llength $crowded] == 0 } {
  verdict 1 padding "$padded_cells cells of the [dict size $padded] masters with four or more inputs\
    have a free site on each side"
} else {
  verdict 0 padding "[llength $crowded] of $padded_cells padded cells touch a neighbour: [sample $crowded]"
}

# CLOCK TRUNKS
# A clock net that drives only buffers and inverters is trunk; one that
# drives a register, macro or clock gate is a leaf. Off M6 and M7 a trunk may
# only reach down to its pins, so each such shape must lie within 0.5 um of a
# pin of its net. The trunk has one track in every 0.256 um on M6 and on M7,
# which puts any pin within 0.128 um of a trunk track each way; 0.5 um adds
# the via enclosures and a detour around a neighbouring pin.
set stub [expr { round([setting STUB_UM 0.5] * $dbu) }]
set clock_ports [setting CLOCK_PORTS {clk bus_clk rng_clk}]
set trunk_layers [setting TRUNK_LAYERS {M6 M7}]

set trunks {}
set leaves 0
set missing {}
foreach port $clock_ports {
  lassign [clock_network $port] nets
  if { [dict size $nets] == 0 } {
    lappend missing $port
  }
  foreach {net sinks} $nets {
    if { $sinks == 0 } {
      lappend trunks [list $port $net]
    } else {
      incr leaves
    }
  }
}

proc pin_boxes { net } {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin { box pins reach } {
  lassign $box x_low y_low x_high y_high
  foreach pin $pins {
    lassign $pin p_x_low p_y_low p_x_high p_y_high
    if { $x_low >= $p_x_low - $reach && $y_low >= $p_y_low - $reach
         && $x_high <= $p_x_high + $reach && $y_high <= $p_y_high + $reach } {
      return 1
    }
  }
  return 0
}

if { [llength $missing] > 0 } {
  unreadable clock-trunks "no clock port or net for [join $missing {, }]"
}
if { $routed == 0 } {
  verdict 0 clock-trunks "$layout has no routed signal wires, so there is nothing to check"
} elseif { [llength $trunks] == 0 } {
  verdict 0 clock-trunks "no clock tree: all $leaves clock nets drive registers, macros or clock gates directly"
} else {
  set strays {}
  set unrouted {}
  set length 0
  foreach trunk $trunks {
    lassign $trunk port net
    set shapes [shapes_of $net]
    if { [llength $shapes] == 0 } {
      lappend unrouted [$net getName]
      continue
    }
    set pins [pin_boxes $net]
    foreach shape $shapes {
      lassign $shape layer box kind
      lassign $box x_low y_low x_high y_high
      if { [$layer getName] in $trunk_layers } {
        if { $kind eq "segment" } {
          incr length [expr { max($x_high - $x_low, $y_high - $y_low) }]
        }
      } elseif { ![near_pin $box $pins $stub] } {
        lappend strays "[$net getName] ($port) on [$layer getName] at [at $box]"
      }
    }
  }
  set faults [concat $strays [lmap name $unrouted { string cat $name " not routed" }]]
  set detail [format "%d trunk nets of %s, %.1f um on %s" [llength $trunks] [join $clock_ports {, }] \
    [um $length] [join $trunk_layers { and }]]
  if { [llength $faults] == 0 } {
    verdict 1 clock-trunks "$detail, every other shape within [setting STUB_UM 0.5] um of a pin"
  } else {
    verdict 0 clock-trunks "$detail; [llength $faults] faults: [sample $faults]"
  }
}

exit [expr { $failures > 0 }]
