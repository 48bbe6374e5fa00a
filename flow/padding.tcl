# PADDED MASTERS
# A combinational cell has neither a clock pin nor an internal state pin.
set padded [dict create]
foreach cell [get_lib_cells */*] {
  set inputs 0
  set combinational 1
  foreach port [get_lib_pins -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction eq "internal" || [get_property $port is_clock]} {
      set combinational 0
      break
    }
    if {$direction eq "input"} {
      incr inputs
    }
  }
  if {$combinational && $inputs >= 4 && [[ord::get_db] findMaster [get_name $cell]] ne "NULL"} {
    dict set padded [get_name $cell] 1
  }
}
set_placement_padding -masters [dict keys $padded] -left 1 -right 1
utl::info FLW 970 "Padding: one site each side of [dict size $padded] masters with four or more inputs."
