set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# PLACEMENT WITHOUT PINS
if {$unplaced > 0} {
  utl::info FLW 1400 "Stitch: $unplaced cells unplaced, placed without the pins first."
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file join [file dirname [info script]] .. flow scan_stitch.tcl]
