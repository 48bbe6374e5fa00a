source [file join [file dirname [info script]] layout_common.tcl]

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner [setting CORNER TT]
set check "ir-feed $corner"
set work [setting IR_WORK build/checks/ir_feed]
file mkdir $work

proc figure { name value } {
  if { ![string is double -strict $value] } {
    unreadable $::check "$name is not a number: '$value'"
  }
  return $value
}

# LIMITS
# The drop limit and the SRAM powers come from the sign-off limits, so that
# this check judges the same figures.
set limits_file [setting LIMITS signoff/aod.limits.toml]
if { ![file readable $limits_file] } {
  unreadable $check "cannot read the limits '$limits_file'"
}
set section ""
set limits [dict create]
set stream [open $limits_file]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if { [regexp {^\[+([^]]+)\]+$} $line -> section] } {
    continue
  }
  if { [regexp {^([A-Za-z0-9_.]+)\s*=\s*(\S+)$} $line -> key value] } {
    dict set limits $section.$key $value
  }
}
close $stream
if { ![dict exists $limits limits.ir_drop_pct] } {
  unreadable $check "$limits_file has no ir_drop_pct under \[limits\]"
}
set limit [figure "the drop limit" [setting IR_LIMIT_PCT [dict get $limits limits.ir_drop_pct]]]

# LIBRARIES
# One corner a session. The SRAMs have one view, and the RVT buffer is read
# for the ports' driving cell only.
set nominal [dict create SS 0.63 TT 0.70 FF 0.77]
if { ![dict exists $nominal $corner] } {
  unreadable $check "unknown corner '$corner', expected one of [dict keys $nominal]"
}
set supply [figure "the supply" [setting SUPPLY_VOLTAGE [dict get $nominal $corner]]]
set power_file [setting INSTANCE_POWER ""]
set driver_lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_*.lib*]
if { $power_file eq "" } {
  set libs [concat [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{L,SL}VT_${corner}_*.lib*] \
    $driver_lib $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
  set expected 13
} else {
  # A table's power must stand alone. OpenROAD adds set_pdnsim_inst_power to
  # the timer's own power of the instance, where the router replaces it, so
  # only the RVT buffers are read, for their units. No cell of the block is
  # RVT, so the timer's own power is zero.
  set libs $driver_lib
  set expected 1
}
if { [llength $libs] != $expected } {
  unreadable $check "expected $expected Liberty files at corner $corner, found [llength $libs]"
}
foreach lib $libs {
  if { [catch { read_liberty $lib } message] } {
    unreadable $check "cannot read '$lib': $message"
  }
}

# DESIGN
set layout [read_layout $check build/flow/results/asap7/aod/base/6_final.def]
set block [ord::get_db_block]

# WIRE RESISTANCE
# The run-time platform copy adds M8 and M9 to the kit's values. A layer
# left at zero would short its part of the grid, so every layer and cut that
# carries supply metal must have a resistance.
set rc_script [setting RC_SCRIPT build/flow/platform/asap7/setRC.tcl]
if { ![file readable $rc_script] } {
  unreadable $check "cannot read the resistance script '$rc_script'"
}
if { [catch { source $rc_script } message] } {
  unreadable $check "$rc_script: $message"
}

set rails {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend rails $net
  }
}
if { [llength $rails] == 0 } {
  unreadable $check "$layout has no power or ground net"
}
set layers [dict create]
foreach net $rails {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          dict set layers [[$via_box getTechLayer] getName] [$via_box getTechLayer]
        }
      } else {
        dict set layers [[$box getTechLayer] getName] [$box getTechLayer]
      }
    }
  }
}
set unresisted {}
dict for {name layer} $layers {
  if { [$layer getType] in {ROUTING CUT} && [$layer getResistance] <= 0 } {
    lappend unresisted $name
  }
}
if { [llength $unresisted] > 0 } {
  unreadable $check "no resistance for the supply layers [join [lsort $unresisted] {, }] after $rc_script"
}

# POWER
# Either the timer's own at this corner's Liberty, from the constraints'
# clocks and its default activity, or a table of each instance's power in
# watts (instance, cell and total_w columns), as the sign-off power step
# writes it. The table is taken as it stands for the corner it was made at,
# and each SRAM gets its stated power added, as sign-off adds it.
set macro_added 0.0
if { $power_file eq "" } {
  set sdc [setting POWER_SDC constraints/aod_func.sdc]
  if { [catch { read_sdc $sdc } message] } {
    unreadable $check "cannot read '$sdc': $message"
  }
  set_propagated_clock [all_clocks]
  set parasitics [setting PARASITICS build/flow/results/asap7/aod/base/6_final.spef]
  if { ![file readable $parasitics] || [catch { read_spef $parasitics } message] } {
    unreadable $check "cannot read the parasitics '$parasitics'"
  }
  set groups [sta::design_power [sta::cmd_scene]]
  if { [llength $groups] != 24 } {
    unreadable $check "the timer gave no power by group"
  }
  set total [figure "the total power" [lindex $groups 3]]
  set macro_own [figure "the macro power" [lindex $groups 19]]
  if { $total <= 0 } {
    unreadable $check "the timer gives no power at $corner"
  }
  set source "the timer at $corner"
} else {
  set macro_power [setting MACRO_POWER LIMITS]
  if { $macro_power eq "LIMITS" } {
    set macro_power {}
    dict for {key value} $limits {
      if { [regexp {^power\.macro_mw\.(.+)$} $key -> master] } {
        lappend macro_power $master [figure "macro_mw.$master" $value]
      }
    }
    if { [llength $macro_power] == 0 } {
      unreadable $check "$limits_file gives no macro_mw under \[power\]"
    }
  } elseif { $macro_power eq "NONE" } {
    set macro_power {}
  }
  set own [lindex [sta::design_power [sta::cmd_scene]] 3]
  if { $own != 0 } {
    unreadable $check "the timer has a power of its own ($own W), which the analysis would add to the table's"
  }
  if { ![file readable $power_file] } {
    unreadable $check "cannot read the instance power '$power_file'"
  }
  set stream [open $power_file]
  set header [split [gets $stream] \t]
  set columns [dict create]
  foreach name {instance cell total_w} {
    set index [lsearch -exact $header $name]
    if { $index < 0 } {
      close $stream
      unreadable $check "$power_file has no column '$name'"
    }
    dict set columns $name $index
  }
  set total 0.0
  set macro_own 0.0
  set rows 0
  set number 1
  while { [gets $stream line] >= 0 } {
    incr number
    set fields [split $line \t]
    set power [lindex $fields [dict get $columns total_w]]
    if { [llength $fields] != [llength $header] || ![string is double -strict $power] || $power < 0 } {
      close $stream
      unreadable $check "$power_file line $number is not an instance's power: '$line'"
    }
    # A DEF keeps the brackets of a flat name escaped.
    set name [lindex $fields [dict get $columns instance]]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if { $inst == "NULL" || [[$inst getMaster] getName] ne [lindex $fields [dict get $columns cell]] } {
      close $stream
      unreadable $check "$power_file line $number names '$name' of [lindex $fields [dict get $columns cell]],\
        which $layout does not hold"
    }
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_own [expr { $macro_own + $power }]
    }
    set total [expr { $total + $power }]
    if { [dict exists $macro_power [$master getName]] } {
      set added [expr { [dict get $macro_power [$master getName]] * 1e-3 }]
      set macro_added [expr { $macro_added + $added }]
      set power [expr { $power + $added }]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    incr rows
  }
  close $stream
  set count [llength [$block getInsts]]
  if { $rows != $count } {
    unreadable $check "$power_file gives $rows instances, $layout holds $count"
  }
  set source [file tail $power_file]
}

# FEED
# Each rail is fed at its block pins on the feed layer, as the level above
# feeds them. A source is a square node of the analysis, so each pin shape
# is covered by squares as wide as the shape. A source that touches no metal
# of its net is taken to the nearest node without a warning, so every source
# is checked to lie on a feed-layer wire of its net.
set feed_layer [setting FEED_LAYER M9]
if { [[ord::get_db_tech] findLayer $feed_layer] == "NULL" } {
  unreadable $check "no layer $feed_layer in the technology"
}

proc feed_wires { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc on_wire { x y wires } {
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

proc write_sources { net layer volts file } {
  set stream [open $file w]
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne $layer } {
          continue
        }
        incr shapes
        set along_x [expr { [$box getDX] > [$box getDY] }]
        set side [expr { min([$box getDX], [$box getDY]) }]
        set length [expr { max([$box getDX], [$box getDY]) }]
        set count [expr { max(1, int(ceil(double($length) / $side))) }]
        set step [expr { $count > 1 ? double($length - $side) / ($count - 1) : 0.0 }]
        for { set index 0 } { $index < $count } { incr index } {
          set offset [expr { $side / 2.0 + $index * $step }]
          if { $along_x } {
            set x [expr { [$box xMin] + $offset }]
            set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
          } else {
            set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
            set y [expr { [$box yMin] + $offset }]
          }
          puts $stream [format "%.4f, %.4f, %.4f, %s" [um $x] [um $y] [um $side] $volts]
        }
      }
    }
  }
  close $stream
  return $shapes
}

# Sources of a file as a list of x, y and size in database units
proc read_sources { file volts } {
  if { ![file readable $file] } {
    unreadable $::check "cannot read the feed '$file'"
  }
  set stream [open $file]
  set sources {}
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { [string trim $line] eq "" } {
      continue
    }
    set fields [lmap field [split $line ,] { string trim $field }]
    set valid [expr { [llength $fields] == 4 }]
    foreach field $fields {
      if { ![string is double -strict $field] } {
        set valid 0
      }
    }
    if { !$valid } {
      close $stream
      unreadable $::check "$file line $number is no source (x, y, size, volts): '$line'"
    }
    if { abs([lindex $fields 3] - $volts) > 1e-6 } {
      close $stream
      unreadable $::check "$file line $number gives [lindex $fields 3] V, the net is at $volts V"
    }
    lappend sources [lmap value [lrange $fields 0 2] { expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) } }]
  }
  close $stream
  return $sources
}

# Every rail's feed is checked before the first analysis.
set feeds [dict create]
foreach net $rails {
  set name [$net getName]
  set volts [expr { [$net getSigType] eq "POWER" ? $supply : 0.0 }]
  set feed [setting FEED_$name ""]
  if { $feed eq "" } {
    set feed $work/$name.vsrc
    set shapes [write_sources $net $feed_layer $volts $feed]
    if { $shapes == 0 } {
      unreadable $check "$name has no block pin on $feed_layer to feed it"
    }
    set feed_detail "$shapes $feed_layer pin shapes"
  } else {
    set feed_detail "the feed [file tail $feed]"
  }
  set sources [read_sources $feed $volts]
  if { [llength $sources] == 0 } {
    unreadable $check "$feed holds no source for $name"
  }
  set wires [feed_wires $net $feed_layer]
  foreach source_point $sources {
    lassign $source_point x y
    if { ![on_wire $x $y $wires] } {
      unreadable $check "$name: the source at ([um $x], [um $y]) of $feed lies on no $feed_layer wire of the net"
    }
  }
  dict set feeds $name [list $feed $volts "$feed_detail ([llength $sources] sources)"]
}

# ANALYSIS
set failures 0
foreach net $rails {
  set name [$net getName]
  lassign [dict get $feeds $name] feed volts feed_detail
  set voltage_file $work/$name.voltage.csv
  file delete -force $voltage_file $work/$name.errors
  set_pdnsim_net_voltage -net $name -voltage $volts
  if { [catch { analyze_power_grid -net $name -vsrc $feed -voltage_file $voltage_file \
      -error_file $work/$name.errors } message] } {
    unreadable $check "$name cannot be analysed: $message"
  }
  if { [file exists $work/$name.errors] && [file size $work/$name.errors] > 0 } {
    unreadable $check "$name: the grid is not connected, see $work/$name.errors"
  }

  # Worst node among the instance pins that the voltage file lists
  if { ![file readable $voltage_file] } {
    unreadable $check "$name: the analysis wrote no voltage file"
  }
  set stream [open $voltage_file]
  set header [split [gets $stream] ,]
  set index [dict create]
  foreach column {Instance Layer {X location} {Y location} Voltage} {
    dict set index $column [lsearch -exact $header $column]
    if { [dict get $index $column] < 0 } {
      close $stream
      unreadable $check "$voltage_file has no column '$column'"
    }
  }
  set worst -1.0
  set nodes 0
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    set value [lindex $fields [dict get $index Voltage]]
    if { [llength $fields] != [llength $header] || ![string is double -strict $value] } {
      close $stream
      unreadable $check "$voltage_file holds a line that is no pin voltage: '$line'"
    }
    set drop [expr { abs($value - $volts) }]
    if { $drop > $worst } {
      set worst $drop
      set place [format "%s at (%s, %s) on %s" [lindex $fields [dict get $index Instance]] \
        [lindex $fields [dict get $index {X location}]] [lindex $fields [dict get $index {Y location}]] \
        [lindex $fields [dict get $index Layer]]]
    }
    incr nodes
  }
  close $stream
  if { $nodes == 0 } {
    unreadable $check "$voltage_file lists no pin of $name"
  }

  # VERDICT
  set percent [expr { 100.0 * $worst / $supply }]
  set detail [format "worst drop %.2f mV, %.2f%% of %.2f V, limit %s%%, %s; fed at %s;\
    power %.1f mW from %s, SRAMs %.1f mW own and %.1f mW added" [expr { 1e3 * $worst }] $percent $supply \
    $limit $place $feed_detail [expr { 1e3 * ($total + $macro_added) }] $source \
    [expr { 1e3 * $macro_own }] [expr { 1e3 * $macro_added }]]
  if { $percent <= $limit } {
    puts "PASS $check $name: $detail"
  } else {
    puts "FAIL $check $name: $detail"
    incr failures
  }
}

exit [expr { $failures > 0 }]
