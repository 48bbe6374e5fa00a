# NAMES
proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [format "(%.3f, %.3f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 10 "[llength $found] instances match $pattern, where one is expected."
  }
  return [lindex $found 0]
}

proc eco_is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# START STATE
# Every cell of the start database with its master, place and orientation,
# and every net with the pins on it. The later stages compare against it.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [eco_pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_record_start {block file} {
  array unset ::eco_start_cell
  array unset ::eco_start_net
  set stream [open $file w]
  foreach inst [$block getInsts] {
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set ::eco_start_cell([$inst getName]) $record
    puts $stream [list [$inst getName] {*}$record]
  }
  close $stream
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set ::eco_start_net([$net getName]) [eco_net_pins $net]
    }
  }
  utl::info ECO 11 "Start: [array size ::eco_start_cell] cells and [array size ::eco_start_net] signal nets recorded."
}

proc eco_read_start {file} {
  array unset ::eco_start_cell
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set ::eco_start_cell([lindex $line 0]) [lrange $line 1 end]
  }
  close $stream
}

proc eco_is_start {inst} {
  return [info exists ::eco_start_cell([$inst getName])]
}

# Start cells that moved or were removed, and cells that are new, resized
# or changed their orientation, leaving fill aside.
proc eco_check_start {block} {
  set moved 0
  set resized 0
  set added 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[eco_is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![info exists ::eco_start_cell($name)]} {
      incr added
      continue
    }
    lassign $::eco_start_cell($name) master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      utl::warn ECO 12 "Start: $name moved from ($x, $y) $orient to [$inst getLocation] [$inst getOrient]."
    }
  }
  set removed 0
  foreach name [array names ::eco_start_cell] {
    if {![dict exists $present $name] && [lindex $::eco_start_cell($name) 0] ni [eco_fill_masters]} {
      incr removed
      utl::warn ECO 13 "Start: $name was removed."
    }
  }
  utl::info ECO 14 "Start: $added cells added, $resized resized, $moved moved, $removed removed, fill aside."
  if {$moved + $removed > 0} {
    utl::error ECO 15 "Start: $moved start cells moved and $removed removed."
  }
}

proc eco_fill_masters {} {
  if {![info exists ::eco_fill_masters]} {
    set ::eco_fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend ::eco_fill_masters [$master getName]
        }
      }
    }
  }
  return $::eco_fill_masters
}

# Nets that are new, or whose pins changed since the start
proc eco_touched_nets {block} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![info exists ::eco_start_net($name)] || $::eco_start_net($name) ne [eco_net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

proc eco_write_touched {nets file} {
  set stream [open $file w]
  foreach net $nets {
    puts $stream [$net getName]
  }
  close $stream
}

# LOADS OF A REGISTER OUTPUT
# Walks the net of an output pin through buffers and inverters. Returns each
# other load whose cell name matches pattern, with a flag that is set where
# the load sees the complement of the register's state.
proc eco_loads {output pattern} {
  set inverted [expr {[[$output getMTerm] getName] eq "QN"}]
  set queue [list [list [$output getNet] $inverted]]
  set loads {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      set buffer [get_property $cell is_buffer]
      set inverter [get_property $cell is_inverter]
      if {$buffer || $inverter} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend queue [list [$next getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      } elseif {[string match $pattern [$inst getName]]} {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return $loads
}

# The net on the core side of a port's buffer
proc eco_port_inside {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1} {
    utl::error ECO 20 "Port $port: [llength $buffers] cells on its net, where one buffer is expected."
  }
  set buffer [lindex $buffers 0]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq [$bterm getNet] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    return [$iterm getNet]
  }
  utl::error ECO 21 "Port $port: its buffer [$buffer getName] has no other net."
}

# PLACEMENT
proc eco_place_at_median {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
  $inst setPlacementStatus PLACED
}

# Fill is recorded, then taken out. Its cells return where no new cell
# stands, and the fill stage fills the rest.
proc eco_remove_fill {} {
  set stream [open $::env(RESULTS_DIR)/eco_fill.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_fill $inst]} {
      puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      incr count
    }
  }
  close $stream
  utl::info ECO 30 "Fill: $count cells taken out."
}

# Start cells are locked while the legalizer runs, so only new cells move.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_start $inst] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

proc eco_freeze_start_cells {} {
  set ::eco_frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_start $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_frozen $inst
    }
  }
}

proc eco_thaw_start_cells {} {
  foreach inst $::eco_frozen {
    $inst setDoNotTouch 0
  }
}

# ROUTER SETTINGS
# The same layer holds and adjustments as the flow's clock tree and global
# route hooks. The reserved tracks' obstructions stay in the database.
proc eco_route_holds {} {
  set block [ord::get_db_block]
  set ::clock_trunk_nets {}
  set ::clock_leaf_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
      lappend ::clock_trunk_nets [$net getName]
    }
  }
  dict for {net kind} [clock_network] {
    if {$kind eq "leaf"} {
      lappend ::clock_leaf_nets [$net getName]
    }
  }
  source $::env(CLOCK_TRUNK_TCL)
  source $::env(CLOCK_LEAF_TCL)
  utl::info ECO 40 "Router: [llength $::clock_trunk_nets] trunk nets held to $::env(CLOCK_TRUNK_LAYERS),\
    [llength $::clock_leaf_nets] leaf nets to $::env(CLOCK_LEAF_LAYERS)."
  set_global_routing_layer_adjustment M4 0.05
  set_global_routing_layer_adjustment M6 0.10
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
      incr obstructions
    }
  }
  set reserved [expr {[llength [reserved_tracks M6]] + [llength [reserved_tracks M7]]}]
  if {$obstructions != $reserved} {
    utl::error ECO 41 "Router: $obstructions obstructions on M6 and M7 for $reserved reserved tracks."
  }
  utl::info ECO 42 "Router: $reserved reserved tracks under their obstructions."
}

# TIMING OF THE NEW PATH
proc eco_report_paths {when} {
  utl::info ECO 50 "Timing $when:"
  report_checks -corner slow -path_delay max -from [get_ports res_ready] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
  report_checks -corner fast -path_delay min -through [get_pins u_sep.eco_busy/Y] -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_new_path_slack {} {
  set path [find_timing_paths -path_delay max -through [get_pins u_sep.eco_busy/Y] -corner slow]
  return [get_property $path slack]
}

proc eco_list_added {block} {
  foreach inst [$block getInsts] {
    if {![eco_is_start $inst] && ![eco_is_fill $inst]} {
      utl::info ECO 16 "Added: [$inst getName] ([[$inst getMaster] getName]) at [eco_location $inst]."
    }
  }
}
