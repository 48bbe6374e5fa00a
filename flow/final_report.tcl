source [file join [file dirname [info script]] clock_nets.tcl]

# PARASITICS BY CORNER
# The stock step reads the SPEF once for all corners, which leaves the fast
# corner's hold a few picoseconds off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK
set lines [corner_slack]

# CELLS
# Taps and fill are left out of the count and the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
lappend lines [format "cells %d, %.1f um2; macros %.1f um2" $cells $cell_area $macro_area]

set stream [open $::env(REPORTS_DIR)/6_figures.rpt w]
puts $stream [join $lines \n]
close $stream
foreach line $lines {
  utl::info FLW 1020 "Final: $line."
}

# CLOCKS
report_clock_skew
report_clock_latency
clock_report $::env(REPORTS_DIR)/6_clocks.rpt

# DROP AT THE M9 PINS
# Each rail is fed over its M9 pin shapes, as the level above and sign-off
# feed it: squares as wide as the strap, end to end along each shape. The
# power is the timer's at the slow corner with its default activity.
foreach {net volts} [concat $::env(PWR_NETS_VOLTAGES) $::env(GND_NETS_VOLTAGES)] {
  set feed $::env(REPORTS_DIR)/6_$net.vsrc
  set stream [open $feed w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set side [$box getDX]
        for {set y [expr {[$box yMin] + $side / 2}]} {$y < [$box yMax]} {incr y $side} {
          puts $stream [format "%.4f, %.4f, %.4f, %s" [expr {([$box xMin] + $side / 2.0) / $dbu}] \
            [expr {double($y) / $dbu}] [expr {double($side) / $dbu}] $volts]
        }
      }
    }
  }
  close $stream
  analyze_power_grid -net $net -vsrc $feed -voltage_file $::env(REPORTS_DIR)/6_$net.voltage.csv
}
