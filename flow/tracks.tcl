# RESERVED TRACKS
# The platform copy leaves every fourth M6 and M7 track out of the track grid.
# The positions of the layer pitch that the grid lacks are the reserved ones.
proc reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set last [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set last [$die xMax]
  }
  set present [dict create]
  foreach track $tracks {
    dict set present $track 1
  }
  set reserved {}
  set width [$layer getWidth]
  for {set track [tcl::mathfunc::min {*}$tracks]} {$track + $width / 2 <= $last} {incr track [$layer getPitch]} {
    if {![dict exists $present $track]} {
      lappend reserved $track
    }
  }
  return $reserved
}

# An obstruction of minimum width on each reserved track keeps off-track
# shapes, pin access and the global router off it across the die. They are
# made after the grid, because the grid generator cuts its straps at them.
proc reserve_tracks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set reserved [reserved_tracks $layer_name]
    foreach track $reserved {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
    }
    utl::info FLW 930 "Tracks: [llength $reserved] reserved $layer_name tracks, each under a routing obstruction."
  }
}
