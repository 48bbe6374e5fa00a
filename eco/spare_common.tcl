# SPARE MIX
# Function, master and count of each group. The name of a spare is
# spare_<group>_<function><n>, with an underscore before n where the
# function ends in a digit.
set ::spare_mix {
  inv   INVx1_ASAP7_75t_L   1
  inv   INVx2_ASAP7_75t_L   1
  buf   BUFx4_ASAP7_75t_L   1
  nand  NAND2xp67_ASAP7_75t_L 2
  nor   NOR2xp67_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao21  AO21x2_ASAP7_75t_SL 1
  oa21  OA21x2_ASAP7_75t_SL 1
  xor   XOR2x2_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L 1
  flop  SDFHx1_ASAP7_75t_L  2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L

proc spare_name {group function index} {
  set separator [expr {[string is digit [string index $function end]] ? "_" : ""}]
  return [format "spare_g%02d_%s%s%d" $group $function $separator $index]
}

proc spare_is_spare {inst} {
  return [string match spare_g* [$inst getName]]
}

proc spare_group_of {inst} {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    utl::error ECO 110 "Spare: cannot read the group of [$inst getName]."
  }
  return [scan $group %d]
}

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Registers are the flops of the design. Clock gates and the SRAMs are not,
# and spare flops are not either.
proc spare_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![spare_is_spare $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

# FREE AREA
# A 1 um grid over the core. A square is free where its centre lies in a
# row and it touches neither a fence nor a placement blockage; rows are
# already cut around the macros and their halos.
proc spare_free_map {block} {
  set core [$block getCoreArea]
  set ::spare_origin [list [spare_um [$core xMin]] [spare_um [$core yMin]]]
  set ::spare_columns [expr {int([spare_um [$core dx]])}]
  set ::spare_rows [expr {int([spare_um [$core dy]])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set keepouts {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  array unset ::spare_free
  lassign $::spare_origin x0 y0
  for {set j 0} {$j < $::spare_rows} {incr j} {
    set y [spare_dbu [expr {$y0 + $j + 0.5}]]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set row_spans [expr {[dict exists $spans $row] ? [dict get $spans $row] : {}}]
    for {set i 0} {$i < $::spare_columns} {incr i} {
      set x [spare_dbu [expr {$x0 + $i + 0.5}]]
      set free 0
      foreach span $row_spans {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set free 1
          break
        }
      }
      set xl [spare_dbu [expr {$x0 + $i}]]
      set yl [spare_dbu [expr {$y0 + $j}]]
      set xh [spare_dbu [expr {$x0 + $i + 1}]]
      set yh [spare_dbu [expr {$y0 + $j + 1}]]
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$xl < $bx1 && $bx0 < $xh && $yl < $by1 && $by0 < $yh} {
          set free 0
          break
        }
      }
      set ::spare_free($i,$j) $free
    }
  }
}

# A group's box, about 6 x 6 um, must lie on free squares alone.
proc spare_box_free {i j} {
  for {set di -3} {$di < 3} {incr di} {
    for {set dj -3} {$dj < 3} {incr dj} {
      set key [expr {$i + $di}],[expr {$j + $dj}]
      if {![info exists ::spare_free($key)] || !$::spare_free($key)} {
        return 0
      }
    }
  }
  return 1
}

# The nearest point, Manhattan, at which a group's box is free
proc spare_nearest_free {x y} {
  lassign $::spare_origin x0 y0
  set i [expr {int(round($x - $x0))}]
  set j [expr {int(round($y - $y0))}]
  for {set distance 0} {$distance <= 60} {incr distance} {
    for {set di -$distance} {$di <= $distance} {incr di} {
      set rest [expr {$distance - abs($di)}]
      foreach dj [lsort -unique [list -$rest $rest]] {
        if {[spare_box_free [expr {$i + $di}] [expr {$j + $dj}]]} {
          return [list [expr {$x0 + $i + $di}] [expr {$y0 + $j + $dj}]]
        }
      }
    }
  }
  utl::error ECO 111 "Spare: no free box within 60 um of ([format %.1f $x], [format %.1f $y]) um."
}

# RULE MARKERS BESIDE SPARES
# Reads the router's rule check and returns the spares whose box touches a
# marker that names a spare or a tie net. Markers of other shapes alone are
# counted in ::spare_other_markers.
proc spare_marked {file spares} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set marked [dict create]
  set ::spare_other_markers 0
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    if {![string match *spare_g* $sources]} {
      incr ::spare_other_markers
      continue
    }
    foreach inst $spares {
      set box [$inst getBBox]
      if {[spare_um [$box xMin]] <= $x1 + 0.1 && $x0 - 0.1 <= [spare_um [$box xMax]]
          && [spare_um [$box yMin]] <= $y1 + 0.1 && $y0 - 0.1 <= [spare_um [$box yMax]]} {
        dict set marked $inst 1
      }
    }
  }
  return [dict keys $marked]
}

# REACH
proc spare_reach {point points} {
  lassign $point x y
  set best Inf
  foreach other $points {
    lassign $other px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# WIRING OF THE START NETS
# A net's wiring is the sorted list of its wire and via shapes, so that any
# change shows, and where.
proc spare_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $shapes]
}

proc spare_record_nets {block} {
  array unset ::spare_start_wiring
  array unset ::spare_start_pins
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![string match spare_g* [$net getName]]} {
      set ::spare_start_wiring([$net getName]) [spare_wiring $net]
      set ::spare_start_pins([$net getName]) [eco_net_pins $net]
    }
  }
  utl::info ECO 123 "Start nets: [array size ::spare_start_wiring] recorded with their pins and wiring."
}

# Start nets whose wiring differs from the record, each reported with the
# spares beside its changed shapes. Those spares are written to a file, as
# sites for the placement stage to keep clear.
proc spare_rewired_nets {block spares file} {
  set rewired {}
  set stream [open $file w]
  foreach name [lsort [array names ::spare_start_wiring]] {
    set net [$block findNet $name]
    set wiring [spare_wiring $net]
    if {$wiring eq $::spare_start_wiring($name)} {
      continue
    }
    lappend rewired $name
    set changed [concat [spare_difference $::spare_start_wiring($name) $wiring] \
      [spare_difference $wiring $::spare_start_wiring($name)]]
    set beside [dict create]
    foreach shape $changed {
      lassign $shape layer x0 y0 x1 y1
      foreach inst $spares {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 + 200 && $x0 - 200 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          dict set beside [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict for {spare box} $beside {
      puts $stream [list $spare {*}$box $name]
    }
    utl::warn ECO 120 "Wiring: start net $name was routed again, beside [join [dict keys $beside] {, }]."
  }
  close $stream
  return $rewired
}

proc spare_difference {first second} {
  set present [dict create]
  foreach shape $second {
    dict set present $shape 1
  }
  set missing {}
  foreach shape $first {
    if {![dict exists $present $shape]} {
      lappend missing $shape
    }
  }
  return $missing
}

# A start net must keep exactly the pins that it had.
proc spare_check_connections {block} {
  set lost 0
  foreach name [array names ::spare_start_pins] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_net_pins $net] ne $::spare_start_pins($name)} {
      incr lost
      utl::warn ECO 121 "Connections: start net $name changed its pins."
    }
  }
  if {$lost > 0} {
    utl::error ECO 122 "Connections: $lost start nets changed their pins."
  }
}
