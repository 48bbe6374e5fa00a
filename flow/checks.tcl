set ::flow_dir [file normalize [file dirname [info script]]]
source [file join $::flow_dir tracks.tcl]

# Inputs without a delay are only reported: the flow leaves the test inputs
# free on purpose. An endpoint that check_setup calls unconstrained counts
# as bounded when a path reaches it, which is the case behind a reset input
# bounded by set_max_delay alone.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set report [utl::teeStringEnd]
  set sections {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> topic]} {
      lappend sections $topic {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $sections] > 0} {
      lset sections end [concat [lindex $sections end] [list $name]]
    }
  }
  set faults 0
  foreach {topic objects} $sections {
    if {[string match "*missing set_input_delay" $topic]} {
      continue
    }
    if {[string match "unconstrained endpoint*" $topic]} {
      set objects [lmap name $objects {
        # Scan enables are left free in the flow, and each mode's SDC times them.
        if {[string match */SE $name]} {
          continue
        }
        set pin [get_pins -quiet $name]
        expr {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0 ? [continue] : $name}
      }]
      if {[llength $objects] == 0} {
        continue
      }
      set topic "endpoints without a timed path"
    }
    utl::warn FLW 965 "Constraints: [llength $objects] $topic, such as [join [lrange $objects 0 4] {, }]."
    incr faults
  }
  if {$faults > 0} {
    utl::error FLW 950 "Constraints: check_setup is not clean."
  }
  utl::info FLW 951 "Constraints: check_setup is clean."
}

proc check_macros {} {
  source [file join $::flow_dir plan.tcl]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m4_tracks [dict create]
  foreach y [[$block findTrackGrid $m4] getGridY] {
    dict set m4_tracks $y 1
  }
  set corridor_bottom [plan_dbu [expr {$::plan(corridor_bottom) + $::plan(y0)}]]
  set corridor_top [plan_dbu [expr {$::plan(corridor_top) + $::plan(y0)}]]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box yMax] > $corridor_bottom && [$box yMin] < $corridor_top} {
      lappend faults "$name stands in the bus corridor"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
        lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  # The placement checker also reports the unplaced cells of early stages,
  # so only its findings on macros count here.
  set report [file join $::env(REPORTS_DIR) macro_placement.json]
  utl::redirectStringBegin
  set failed [catch {check_placement -report_file_name $report}]
  utl::redirectStringEnd
  if {$failed} {
    set handle [open $report]
    set names [regexp -all -inline {"name": "[^"]*"} [read $handle]]
    close $handle
    foreach inst $macros {
      if {[lsearch -exact $names "\"name\": \"[$inst getName]\""] >= 0} {
        lappend faults "[$inst getName] fails check_placement"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      utl::warn FLW 952 "Macros: $fault."
    }
    utl::error FLW 953 "Macros: [llength $faults] faults in [llength $macros] macros."
  }
  utl::info FLW 954 "Macros: [llength $macros] placed legally."
}

proc check_taps {distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($distance * $dbu)}]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set rows 0
  set faults 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows
    set xs [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
    set inside [lmap x $xs {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
    if {[llength $inside] == 0} {
      set worst [$box dx]
    } else {
      set worst [expr {max([lindex $inside 0] - [$box xMin], [$box xMax] - [lindex $inside end])}]
      foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2)}]
      }
    }
    if {$worst > $limit} {
      incr faults
      if {$faults <= 10} {
        utl::warn FLW 955 [format "Taps: row %s reaches %.2f um from a tap." [$row getName] [expr {$worst / double($dbu)}]]
      }
    }
  }
  if {$faults > 0} {
    utl::error FLW 956 "Taps: $faults of $rows rows have sites over $distance um from a tap."
  }
  utl::info FLW 957 "Taps: every site of $rows rows lies within $distance um of a tap."
}

proc check_supplies {floorplanning} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 958 "Supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 959 "Supplies: $open supply pins are not connected."
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$floorplanning} {
        check_power_grid -net [$net getName] -floorplanning
      } else {
        check_power_grid -net [$net getName]
      }
    }
  }
  utl::info FLW 960 "Supplies: every supply pin is connected and each grid is whole."
}

proc check_reserved_tracks {} {
  set block [ord::get_db_block]
  set faults 0
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set reserved [reserved_tracks $layer_name]
    set shapes {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            foreach via_box [$sbox getViaBoxes] {
              if {[$via_box getTechLayer] eq $layer} {
                lappend shapes $via_box
              }
            }
          } elseif {[$sbox getTechLayer] eq $layer} {
            lappend shapes $sbox
          }
        }
      }
    }
    # A wire of minimum width on a reserved track needs the spacing that the
    # LEF's table asks beside the wider of the two shapes.
    foreach shape $shapes {
      set low [expr {$horizontal ? [$shape yMin] : [$shape xMin]}]
      set high [expr {$horizontal ? [$shape yMax] : [$shape xMax]}]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set clearance [expr {$half + [$layer getSpacing [expr {max($width, [$layer getWidth])}]]}]
      set next [lindex $reserved [expr {[lsearch -bisect -integer $reserved [expr {$low - $clearance}]] + 1}]]
      if {$next ne "" && $next < $high + $clearance} {
        incr faults
      }
    }
    utl::info FLW 961 "Tracks: [llength $reserved] reserved $layer_name tracks, [llength $shapes] supply shapes on $layer_name."
  }
  if {$faults > 0} {
    utl::error FLW 962 "Tracks: $faults supply shapes lie within the clearance of reserved M6 or M7 tracks."
  }
  utl::info FLW 963 "Tracks: no supply shape within the clearance of a reserved track."
}
