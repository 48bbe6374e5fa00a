source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/spare_common.tcl
source $::env(ECO_DIR)/metal_common.tcl

load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
eco_record_start $block $::env(RESULTS_DIR)/eco_start_cells.txt

eco_route_holds
global_route -start_incremental

# DROP TOTAL REGISTERS
set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.drop_total\\\[([0-7])\\\]} [$inst getName] -> bit]} {
    dict set found $bit $inst
  }
}
if {[dict size $found] != 8} {
  utl::error ECO 169 "Drop total: [dict size $found] registers found, where 8 are expected."
}
set registers [lmap bit {0 1 2 3 4 5 6 7} {dict get $found $bit}]
set xs [lmap inst $registers {lindex [spare_centre $inst] 0}]
set ys [lmap inst $registers {lindex [spare_centre $inst] 1}]
set centre [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
  [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
utl::info ECO 160 "Drop total: 8 registers around ([format %.1f [lindex $centre 0]], [format %.1f [lindex $centre 1]]) um."

# RELEASE NETS THAT THE CHANGE READS
# Each is checked against its driver in the release 1.2 netlist.
proc metal_net {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 161 "Net $name is not in the start database."
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
      return $net
    }
  }
  utl::error ECO 162 "Net $name is not driven by $driver."
}

set select_n [metal_net {u_regs._149_} {u_regs._293_}]
set payload_1n [metal_net {_0085_} {u_ring.g_word\[0\].word\[1\]$_DFFE_PP_}]
set reset [metal_net {net4298} {rebuffer4298}]
set drop [metal_net {net809} {rebuffer809}]

# The select that loads enable is u_regs._148_, inverted by _293_; the ring
# word's flop gives payload bit 1 on QN. The reset net is active high.
set next {}
foreach inst $registers {
  lappend next [[$inst findITerm D] getNet]
}

# TAKING SPARES
# Spares named in METAL_SKIP are passed over, so that a spare whose wiring
# disturbed a release net can be replaced by the next-nearest one.
set skip {}
if {[info exists ::env(METAL_SKIP)] && [file exists $::env(METAL_SKIP)]} {
  set stream [open $::env(METAL_SKIP)]
  set skip [lsort -unique [split [string trim [read $stream]]]]
  close $stream
}
set ::pool [metal_free_spares $block $centre $skip]
utl::info ECO 163 "Spares: [llength $skip] passed over, free by function:\
  [join [lmap function [lsort [dict keys $::pool]] {format "%s %d" $function [llength [dict get $::pool $function]]}] {, }]."

proc metal_nearest {function} {
  set spares [dict get $::pool $function]
  return [expr {[llength $spares] ? [lindex $spares 0 0] : Inf}]
}

set ::plan [open $::env(RESULTS_DIR)/metal_plan.txt w]
set ::taken {}

proc metal_take {function role pins} {
  set spares [dict get $::pool $function]
  if {[llength $spares] == 0} {
    utl::error ECO 164 "Spares: no free $function left for $role."
  }
  lassign [lindex $spares 0] distance inst
  dict set ::pool $function [lrange $spares 1 end]
  $inst setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$net eq "new"} {
      set net [odb::dbNet_create [ord::get_db_block] $role]
    }
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::taken $inst
  puts $::plan [list [$inst getName] [[$inst getMaster] getName] $role [format %.1f $distance]]
  utl::info ECO 165 "Spares: [$inst getName] is $role, [format %.1f $distance] um from the registers."
  return [[$inst findITerm Y] getNet]
}

# CLEAR
# clear = select & payload[1], and its complement for the gates behind it
set clear [metal_take nor eco_drop_clear [dict create A $select_n B $payload_1n Y new]]
set clear_n [metal_take inv eco_drop_clear_n [dict create A $clear Y new]]

# BIT 0
# (clear & !reset) ? drop : next, so that the reset keeps priority
set load [metal_take nor eco_drop_load [dict create A $clear_n B $reset Y new]]
set hold [metal_take oa21 eco_drop_hold_0 [dict create A1 $clear_n A2 $reset B [lindex $next 0] Y new]]
set d0 [metal_take ao21 eco_drop_next_0 [dict create A1 $load A2 $drop B $hold Y new]]
set d_pin [[lindex $registers 0] findITerm D]
$d_pin disconnect
$d_pin connect $d0

# BITS 7:1
# next & !clear, each from the nearest free cells that make an AND. Unused
# inputs stay on the group's tie net.
set forms {
  {ao21 {A1 next A2 clear_n Y out}}
  {oa21 {A1 next B clear_n Y out}}
  {nand {A next B clear_n Y mid} inv {A mid Y out}}
  {aoi21 {A1 next A2 clear_n Y mid} nor {A mid Y out}}
  {aoi22 {A1 next A2 clear_n Y mid} nor {A mid Y out}}
  {nand {A next B clear_n Y mid} nor {A mid Y out}}
}
for {set bit 1} {$bit < 8} {incr bit} {
  set best Inf
  foreach form $forms {
    set farthest [tcl::mathfunc::max {*}[lmap {function pins} $form {metal_nearest $function}]]
    if {$farthest < $best} {
      set best $farthest
      set chosen $form
    }
  }
  if {$best == Inf} {
    utl::error ECO 166 "Spares: no free AND for bit $bit."
  }
  set nets [dict create next [lindex $next $bit] clear_n $clear_n]
  foreach {function pins} $chosen {
    set connections [dict create]
    dict for {pin role} $pins {
      if {$role in {mid out} && $pin eq "Y"} {
        dict set connections $pin new
        set output $role
      } else {
        dict set connections $pin [dict get $nets $role]
      }
    }
    set name [expr {$output eq "out" ? "eco_drop_next_$bit" : "eco_drop_and_n_$bit"}]
    dict set nets $output [metal_take $function $name $connections]
  }
  set d_pin [[lindex $registers $bit] findITerm D]
  $d_pin disconnect
  $d_pin connect [dict get $nets out]
}
close $::plan

# DONT_TOUCH
# Set again on the spares taken, as on every spare left.
foreach inst $::taken {
  $inst setDoNotTouch 1
}
utl::info ECO 167 "Spares: [llength $::taken] taken."

# METAL-ONLY ROUTE
# Nets that gained or lost pins lose their wires and are routed again.
set touched [eco_touched_nets $block]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_write_touched $touched $::env(RESULTS_DIR)/eco_touched_nets.txt
utl::info ECO 168 "Route: [llength $touched] nets to route: [join [lsort [lmap net $touched {$net getName}]] {, }]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
metal_check_cells $block
orfs_write_db $::env(RESULTS_DIR)/1_metal.odb
