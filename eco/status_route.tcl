# The release 1.3 route stage, run as it is. Where it stops because a held
# net was routed again, the taken spares on each changed net that came within
# 1 um of the moved wire are added to metal_disturbed.txt, since such a move
# can lie beside a new wire rather than beside a spare.
if {[catch {source $::env(ECO_DIR)/metal_route.tcl} message]} {
  if {[string match *ECO-0172* $message]} {
    set block [ord::get_db_block]
    set reach [spare_dbu 1.0]
    set moved {}
    foreach name [array names ::spare_start_wiring] {
      set wiring [spare_wiring [$block findNet $name]]
      if {$wiring ne $::spare_start_wiring($name)} {
        lappend moved {*}[spare_difference $::spare_start_wiring($name) $wiring] \
          {*}[spare_difference $wiring $::spare_start_wiring($name)]
      }
    }

    set stream [open $::env(RESULTS_DIR)/metal_disturbed.txt a]
    foreach name $touched {
      set net [$block findNet $name]
      set near 0
      foreach shape [spare_wiring $net] {
        lassign $shape layer x0 y0 x1 y1
        foreach other $moved {
          lassign $other other_layer u0 v0 u1 v1
          if {$x0 < $u1 + $reach && $u0 < $x1 + $reach && $y0 < $v1 + $reach && $v0 < $y1 + $reach} {
            set near 1
          }
        }
      }
      if {!$near} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $taken $inst] >= 0} {
          puts $stream [list [$inst getName] near $name]
          utl::warn ECO 190 "Wiring: [$inst getName] is on $name, which came within 1 um of a moved held wire."
        }
      }
    }
    close $stream
  }
  error $message
}
