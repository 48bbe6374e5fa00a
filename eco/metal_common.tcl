# FREE SPARES
# A spare is free while every input is on its group's tie net and its
# output is open. Names are spare_gNN_<function><n>, as placed in release 1.2.
proc metal_function {inst} {
  if {![regexp {^spare_g[0-9]+_([a-z]+(21|22)?)_?[0-9]+$} [$inst getName] -> function]} {
    return {}
  }
  return $function
}

proc metal_is_free {inst} {
  set low [format "spare_g%02d_low" [spare_group_of $inst]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $low)} {
      return 0
    }
  }
  return 1
}

# Free spares of each function, nearest to point first, leaving out those
# named in skip
proc metal_free_spares {block point skip} {
  set pool [dict create]
  foreach inst [$block getInsts] {
    set function [metal_function $inst]
    if {$function eq {} || [$inst getName] in $skip || ![metal_is_free $inst]} {
      continue
    }
    dict lappend pool $function [list [spare_reach $point [list [spare_centre $inst]]] $inst]
  }
  dict for {function spares} $pool {
    dict set pool $function [lsort -real -index 0 $spares]
  }
  return $pool
}

# CELLS UNCHANGED
# Every cell of the start, fill included, keeps its master, place and
# orientation, and no cell is added.
proc metal_check_cells {block} {
  set changed 0
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![info exists ::eco_start_cell($name)]} {
      incr changed
      utl::warn ECO 150 "Cells: $name ([lindex $record 0]) was added."
    } elseif {$record ne $::eco_start_cell($name)} {
      incr changed
      utl::warn ECO 151 "Cells: $name was $::eco_start_cell($name) and is $record."
    }
  }
  foreach name [array names ::eco_start_cell] {
    if {![dict exists $present $name]} {
      incr changed
      utl::warn ECO 152 "Cells: $name was removed."
    }
  }
  if {$changed > 0} {
    utl::error ECO 153 "Cells: $changed cells differ from release 1.2."
  }
  utl::info ECO 154 "Cells: all [array size ::eco_start_cell] cells of release 1.2, fill included, unchanged."
}
