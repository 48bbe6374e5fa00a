source [file join [file dirname [info script]] .. flow routing.tcl]

# SCAN ENABLE
# The spare flops hold SE on their group's tie net, off the buffer tree, so
# the 1.0 check would count them as missing. Every other SE pin must be on
# the tree, and every spare SE pin on its tie net.
set block [ord::get_db_block]
set queue [list [[$block findBTerm scan_en] getNet]]
set reached 0
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set queue $next
}

set total 0
set spares 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    incr total
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "spare_g${group}_low"} {
    utl::error FLW 1410 "Scan enable: spare [$inst getName] has SE off its tie net."
  }
  incr spares
}
utl::info FLW 1411 "Scan enable: $reached of $total SE pins on the tree of scan_en, $spares spare SE pins tied."
if {$reached != $total} {
  utl::error FLW 1412 "Scan enable: [expr {$total - $reached}] SE pins are not on the buffer tree of scan_en."
}
