# VIAS FROM M5 TO THE M6 STRAPS
# Two VIA56 cuts at each crossing of an M5 strap (0.12 um) and a single-track
# M6 strap of the same net, 0.058 um apart, which keeps the V5 cut spacing.
proc add_strap_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$tech findVia VIA56]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set cut_offset [expr {round(0.029 * [$block getDbUnitsPerMicron])}]
  set total 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    set rows {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $m5} {
          lappend columns $shape
        } elseif {[$box getTechLayer] eq $m6 && [$box getDY] == [$m6 getWidth]} {
          lappend rows $shape
          set target $swire
        }
      }
    }
    set added 0
    foreach column $columns {
      lassign $column x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      foreach row $rows {
        lassign $row u1 v1 u2 v2
        if {$u1 > $x1 || $u2 < $x2 || $v1 < $y1 || $v2 > $y2} {
          continue
        }
        set y [expr {($v1 + $v2) / 2}]
        odb::dbSBox_create $target $via [expr {$x - $cut_offset}] $y STRIPE
        odb::dbSBox_create $target $via [expr {$x + $cut_offset}] $y STRIPE
        incr added 2
      }
    }
    utl::info FLW 932 "Grid: $added VIA56 cuts from M5 to the M6 straps of $net_name."
    incr total $added
  }
  if {$total == 0} {
    utl::error FLW 933 "Grid: no M5 strap crosses an M6 strap."
  }
}
