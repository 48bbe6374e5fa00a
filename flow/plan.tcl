# CORE
# Positions in ::plan are in microns from the core's lower-left corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ::plan(dbu) $dbu
set ::plan(x0) [expr {[$core xMin] / double($dbu)}]
set ::plan(y0) [expr {[$core yMin] / double($dbu)}]
set ::plan(width) [expr {[$core dx] / double($dbu)}]
set ::plan(height) [expr {[$core dy] / double($dbu)}]

# PARAMETERS
set ::plan(channel) 12.96        ;# between the pin edges of a pair
set ::plan(back_gap) 0.216       ;# between the backs of two pairs
set ::plan(corridor) 19.98       ;# bus corridor height, 74 rows
set ::plan(fence_density) 0.5
set ::plan(pin_keepout) 2.16     ;# pin regions stop short of macros
set ::plan(site) 0.054
set ::plan(row) 0.27

# MACROS
# Each group is found by master and by instance name, whatever separator
# synthesis put between the hierarchy levels.
set groups {
  store fakeram_256x64 {^u_sep.u_store_r([0-9])_m([0-9])([^0-9]|$)} 8
  cal fakeram_256x64 {^u_cor.u_cal_m([0-9])([^0-9]|$)} 3
  steer fakeram_256x128 {^u_bsc.u_stv_m([0-9])([^0-9]|$)} 2
}
set found 0
foreach {group master pattern count} $groups {
  set ::plan($group) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp $pattern $name -> first second]} {
      continue
    }
    set key [expr {$group eq "store" ? "$first,$second" : $first}]
    lappend ::plan($group) $key $inst
    set ::plan(size,$master) [list [expr {[[$inst getMaster] getWidth] / double($dbu)}] \
                                   [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
  }
  if {[llength $::plan($group)] != 2 * $count} {
    utl::error FLW 901 "Plan: found [expr {[llength $::plan($group)] / 2}] $master instances for $group, expected $count."
  }
  incr found $count
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {$blocks != $found} {
  utl::error FLW 902 "Plan: the netlist has $blocks macros, the plan places $found."
}

lassign $::plan(size,fakeram_256x64) w64 h64
lassign $::plan(size,fakeram_256x128) w128 h128
set width $::plan(width)
set height $::plan(height)
set channel $::plan(channel)
set back_gap $::plan(back_gap)

proc plan_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Channel store: bank 0 along the north-west, bank 1 along the south-west.
# Each pair faces its pins into a channel, and the pairs stand back to back.
# The macro's obstructions reach its edges, so backs keep a gap of three
# times the widest spacing of M1 to M4 (0.072 um on M4).
set bank_x [list 0 [expr {$w64 + $channel}] [expr {2 * $w64 + $channel + $back_gap}] \
  [expr {3 * $w64 + 2 * $channel + $back_gap}]]
set bank_orient {MY R0 MY R0}
set ::plan(bank_end) [expr {4 * $w64 + 2 * $channel + $back_gap}]
foreach {key inst} $::plan(store) {
  lassign [split $key ,] bank column
  set y [expr {$bank == 0 ? $height - $h64 : 0}]
  set ::plan(place,[$inst getName]) [list [lindex $bank_x $column] $y [lindex $bank_orient $column]]
}

# Steering table in the north-east corner, the pair around one channel.
set ::plan(steer_x) [expr {$width - 2 * $w128 - $channel}]
set ::plan(steer_y) [expr {$height - $h128}]
foreach {key inst} $::plan(steer) {
  set x [expr {$key == 0 ? $::plan(steer_x) : $width - $w128}]
  set ::plan(place,[$inst getName]) [list $x $::plan(steer_y) [expr {$key == 0 ? "MY" : "R0"}]]
}

# Calibration table south-centre. Macro 0 faces the correction logic to the
# west, macros 1 and 2 share a channel.
set cal_width [expr {3 * $w64 + $channel + $back_gap}]
set cal_x [plan_snap [expr {max($width / 2 - $cal_width / 2, $::plan(bank_end) + $channel)}] $::plan(site)]
set ::plan(cal_end) [expr {$cal_x + $cal_width}]
foreach {key inst} $::plan(cal) {
  set x [lindex [list $cal_x [expr {$cal_x + $w64 + $back_gap}] [expr {$cal_x + 2 * $w64 + $channel + $back_gap}]] $key]
  set ::plan(place,[$inst getName]) [list $x 0 [lindex {R0 MY R0} $key]]
}

# Bus corridor directly below the steering table.
set ::plan(corridor_top) $::plan(steer_y)
set ::plan(corridor_bottom) [expr {$::plan(steer_y) - $::plan(corridor)}]
if {$::plan(corridor_bottom) < $h64} {
  utl::error FLW 903 "Plan: a core of $height um is too short for the bus corridor below the steering table."
}
if {$::plan(steer_x) < $::plan(bank_end) + 2 * $channel} {
  utl::error FLW 904 "Plan: a core of $width um is too narrow for the channel store and the steering table."
}
if {$::plan(cal_end) > $width - $channel} {
  utl::error FLW 905 "Plan: the calibration table does not fit south of the core."
}

# PASS-THROUGH FENCE
set fence_area 0.0
set ::plan(fence_insts) {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pt[^A-Za-z0-9_]} [$inst getName]]} {
    lappend ::plan(fence_insts) $inst
    set master [$inst getMaster]
    set fence_area [expr {$fence_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $::plan(fence_insts)] == 0} {
  utl::error FLW 906 "Plan: no instance of u_pt in the netlist."
}
set fence_width [plan_snap [expr {$fence_area / $::plan(fence_density) / $::plan(corridor)}] $::plan(site)]
set fence_bottom [plan_snap [expr {$::plan(corridor_bottom) + $::plan(row)}] $::plan(row)]
set fence_top [plan_snap [expr {$::plan(corridor_top) - $::plan(row)}] $::plan(row)]
set fence_left [plan_snap [expr {$width / 2 - $fence_width / 2}] $::plan(site)]
set ::plan(fence) [list $fence_left $fence_bottom [expr {$fence_left + $fence_width}] $fence_top]
set ::plan(fence_area) $fence_area

# PIN REGIONS
# Along the die edge: y for the west and east edges, x for the north and south.
set keepout $::plan(pin_keepout)
set above [expr {$height - $h64 - $::plan(corridor_top)}]
set below [expr {$::plan(corridor_bottom) - $h64}]
if {$above >= $below} {
  set ::plan(pins,fft) [list [expr {$::plan(corridor_top) + $keepout}] [expr {$height - $h64 - $keepout}]]
} else {
  set ::plan(pins,fft) [list [expr {$h64 + $keepout}] [expr {$::plan(corridor_bottom) - $keepout}]]
}
set ::plan(pins,north) [list [expr {$::plan(bank_end) + $keepout}] [expr {$::plan(steer_x) - $keepout}]]
set ::plan(pins,south) [list [expr {$::plan(cal_end) + $keepout}] [expr {$width - $keepout}]]

proc plan_region {edge range} {
  set offset [expr {$edge eq "left" || $edge eq "right" ? $::plan(y0) : $::plan(x0)}]
  lassign $range low high
  return [format "%s:%.3f-%.3f" $edge [expr {$low + $offset}] [expr {$high + $offset}]]
}

proc plan_dbu {value} {
  return [expr {round($value * $::plan(dbu))}]
}
