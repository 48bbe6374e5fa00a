source [file join [file dirname [info script]] plan.tcl]

set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}

proc pins_matching {names pattern} {
  return [lsort -dictionary [lsearch -all -inline -regexp $names $pattern]]
}

# BUS
# Both sides take the bus in one bit order, from the bottom, in a band just
# long enough for one pin a track, so that each bit crosses the corridor straight.
set bus_in [pins_matching $names {^bus_i_(data|valid)}]
set bus_out [pins_matching $names {^bus_o_(data|valid)}]
set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($::plan(dbu))}]
set centre [expr {($::plan(corridor_bottom) + $::plan(corridor_top)) / 2}]
set half [expr {([llength $bus_in] + 1) * $pitch / 2}]
set band [list [expr {$centre - $half}] [expr {$centre + $half}]]
set_io_pin_constraint -group -order -pin_names $bus_in -region [plan_region left $band]
set_io_pin_constraint -group -order -pin_names $bus_out -region [plan_region right $band]

# WEST
set_io_pin_constraint -pin_names [pins_matching $names {^fft_}] -region [plan_region left $::plan(pins,fft)]

# NORTH
set north [concat [pins_matching $names {^res_}] [pins_matching $names {^(clk|bus_clk|rng_clk|rst_n|bus_rst_n|rng_rst_n)$}]]
set_io_pin_constraint -pin_names $north -region [plan_region top $::plan(pins,north)]

# SOUTH
set south [pins_matching $names {^(rng_i_|rng_o_|scan_|test_mode$)}]
set_io_pin_constraint -pin_names $south -region [plan_region bottom $::plan(pins,south)]

set placed [concat $bus_in $bus_out [pins_matching $names {^fft_}] $north $south]
if {[llength $placed] != [llength $names]} {
  set missing [lmap name $names {expr {$name in $placed ? [continue] : $name}}]
  utl::error FLW 940 "Pins: no edge for [join [lrange $missing 0 9] {, }]."
}
