set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# TABLE
set table [file join [file dirname [info script]] pins.txt]
if {[catch {open $table} handle]} {
  utl::error FLW 1101 "Pins: cannot read $table."
}
set units {}
set size {}
set places [dict create]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    "" - "#*" {}
    units { set units [lindex $words 1] }
    die { set size [lrange $words 1 2] }
    pin {
      set numbers [lmap value [lrange $words 4 7] {string is integer -strict $value}]
      if {[llength $words] != 9 || 0 in $numbers} {
        close $handle
        utl::error FLW 1102 "Pins: cannot parse line $number of $table."
      }
      if {[dict exists $places [lindex $words 1]]} {
        close $handle
        utl::error FLW 1110 "Pins: line $number of $table names [lindex $words 1] a second time."
      }
      dict set places [lindex $words 1] [lrange $words 2 7]
    }
    default {
      close $handle
      utl::error FLW 1102 "Pins: cannot parse line $number of $table."
    }
  }
}
close $handle
if {$units ne [$block getDbUnitsPerMicron] || $size ne [list [$die dx] [$die dy]]} {
  utl::error FLW 1103 "Pins: the table is for $units DBU per micron and a die of $size, the block has\
    [$block getDbUnitsPerMicron] and [$die dx] [$die dy]."
}

# BLOCK AGAINST TABLE
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals $bterm
  }
}
set names [lmap bterm $signals {$bterm getName}]
set unlisted [lmap name $names {expr {[dict exists $places $name] ? [continue] : $name}}]
set absent [lmap name [dict keys $places] {expr {$name in $names ? [continue] : $name}}]
if {[llength $unlisted]} {
  utl::error FLW 1104 "Pins: [llength $unlisted] block pins are not in the table: [join [lrange $unlisted 0 9] {, }]."
}
if {[llength $absent]} {
  utl::error FLW 1105 "Pins: [llength $absent] table pins are not in the block: [join [lrange $absent 0 9] {, }]."
}
foreach bterm $signals {
  set direction [lindex [dict get $places [$bterm getName]] 0]
  if {[$bterm getIoType] ne $direction} {
    utl::error FLW 1106 "Pins: [$bterm getName] is [$bterm getIoType] in the block and $direction in the table."
  }
}

# PLACE
# odb calls its FIXED status FIRM, and writes it to DEF as FIXED.
foreach bterm $signals {
  lassign [dict get $places [$bterm getName]] direction layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 1107 "Pins: no layer $layer_name for [$bterm getName]."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {[$die xMin] + $x1}] [expr {[$die yMin] + $y1}] \
    [expr {[$die xMin] + $x2}] [expr {[$die yMin] + $y2}]
  $bpin setPlacementStatus FIRM
}

# CHECK
set wrong {}
foreach bterm $signals {
  lassign [dict get $places [$bterm getName]] direction layer_name x1 y1 x2 y2
  set bpins [$bterm getBPins]
  set boxes [expr {[llength $bpins] == 1 ? [$bpins getBoxes] : {}}]
  set box [$bterm getBBox]
  set shape [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  if {[llength $boxes] != 1 || [[$boxes getTechLayer] getName] ne $layer_name
      || $shape ne [list $x1 $y1 $x2 $y2] || [$bpins getPlacementStatus] ne "FIRM"} {
    lappend wrong [$bterm getName]
  }
}
if {[llength $wrong]} {
  utl::error FLW 1108 "Pins: [llength $wrong] pins differ from the table after placing:\
    [join [lrange $wrong 0 9] {, }]."
}
utl::info FLW 1109 "Pins: [llength $signals] signal pins fixed at the places of the table."
