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

# SEPARATION'S STATE AND DROP REGISTERS
proc status_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 180 "[llength $found] instances match $pattern, where one is expected."
  }
  return [lindex $found 0]
}

set state0 [status_register {^u_sep\.state\\\[0\\\]\$}]
set state1 [status_register {^u_sep\.state\\\[1\\\]\$}]
set drop [status_register {^u_sep\.drop\$}]
set state0_n [[$state0 findITerm QN] getNet]
set state1_n [[$state1 findITerm QN] getNet]
set drop_n [[$drop findITerm QN] getNet]
utl::info ECO 181 "Registers: [$state0 getName], [$state1 getName] and [$drop getName] at [eco_location $drop]."

# RECEIVING IN THE REGISTER FILE
# The register file sees the state only as receiving, state != WAIT. Each of
# its loads of state[1] takes either the complement (QN polarity) or the
# true value through the buffers and inverters in between.
set low_loads {}
set high_loads {}
foreach load [eco_loads [$state1 findITerm QN] {u_regs.*}] {
  lassign $load iterm inverted
  if {$inverted} {
    lappend low_loads $iterm
  } else {
    lappend high_loads $iterm
  }
}
if {[llength $low_loads] + [llength $high_loads] == 0} {
  utl::error ECO 182 "Receiving: no load of [$state1 getName] in the register file."
}
utl::info ECO 183 "Receiving: [llength $low_loads] loads of state\[1\] low and [llength $high_loads] of state\[1\] high:\
  [join [lmap iterm [concat $low_loads $high_loads] {eco_pin_name $iterm}] {, }]."

# TAKING SPARES
# Nearest the drop register first. Spares named in METAL_SKIP are passed
# over, so that a spare whose wiring disturbed a release net can be replaced
# by the next-nearest one.
set skip {}
if {[info exists ::env(METAL_SKIP)] && [file exists $::env(METAL_SKIP)]} {
  set stream [open $::env(METAL_SKIP)]
  set skip [lsort -unique [split [string trim [read $stream]]]]
  close $stream
}
set centre [spare_centre $drop]
set ::pool [metal_free_spares $block $centre $skip]
utl::info ECO 184 "Spares: [llength $skip] passed over, free by function:\
  [join [lmap function [lsort [dict keys $::pool]] {format "%s %d" $function [llength [dict get $::pool $function]]}] {, }]."

set ::plan [open $::env(RESULTS_DIR)/metal_plan.txt w]
set ::taken {}

# The database will not move a pin off or onto a dont_touch net, which
# release 1.4 set on the tie nets. Such a net loses the flag for the move.
proc status_connect {iterm net} {
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held [lmap each $nets {$each isDoNotTouch}]
  foreach each $nets {
    $each setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $nets flag $held {
    $each setDoNotTouch $flag
  }
}

# Connects the nearest free spare of a function; "new" makes a net named
# after the role. Returns the spare.
proc status_take {function role pins} {
  set spares [dict get $::pool $function]
  if {[llength $spares] == 0} {
    utl::error ECO 185 "Spares: no free $function left for $role."
  }
  lassign [lindex $spares 0] distance inst
  dict set ::pool $function [lrange $spares 1 end]
  $inst setDoNotTouch 0
  dict for {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create [ord::get_db_block] $role]
    }
    status_connect [$inst findITerm $pin] $net
  }
  lappend ::taken $inst
  puts $::plan [list [$inst getName] [[$inst getMaster] getName] $role [format %.1f $distance]]
  utl::info ECO 186 "Spares: [$inst getName] is $role, [format %.1f $distance] um from the drop register."
  return $inst
}

proc status_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Of a register output's net and the buffered copies behind it, the one
# with a load nearest the point
proc status_nearest_copy {net point} {
  set best Inf
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set distance [spare_reach $point [list [spare_centre $inst]]]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
      if {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
        lappend queue [status_output $inst]
      }
    }
  }
  return $nearest
}

# LAST CYCLE IN RECV
# recv_last takes state == RECV, state[0] & !state[1], and is cleared by the
# clk domain's synchronous reset, the output of the reset synchronizer's
# bypass cell (active high).
set reset [[[status_register {^u_rst\.u_bypass$}] findITerm Y] getNet]
set running [status_output [status_take nor eco_recv_running \
  [dict create A [status_nearest_copy $state0_n $centre] B [status_nearest_copy $reset $centre] Y new]]]
set recv_next [status_output [status_take ao21 eco_recv_next \
  [dict create A1 $running A2 [status_nearest_copy $state1_n $centre] Y new]]]

# The flop takes the clock and scan enable of the nearest register on the
# drop or state registers' clock nets, and joins the chain just ahead of it.
set flop [status_take flop eco_recv_last_n [dict create D $recv_next QN new]]
set recv_last_n [status_output $flop]
set clock_nets [lsort -unique [lmap register [list $drop $state0 $state1] {[[$register findITerm CLK] getNet] getName}]]
set best Inf
foreach register [spare_registers $block] {
  if {[[[$register findITerm CLK] getNet] getName] ni $clock_nets} {
    continue
  }
  set distance [spare_reach [spare_centre $flop] [list [spare_centre $register]]]
  if {$distance < $best} {
    set best $distance
    set successor $register
  }
}
set scan_in [$successor findITerm SI]
set chain_net [$scan_in getNet]
foreach pin {CLK SE} {
  status_connect [$flop findITerm $pin] [[$successor findITerm $pin] getNet]
}
status_connect [$flop findITerm SI] $chain_net
status_connect $scan_in $recv_last_n
utl::info ECO 187 "Chain: [$flop getName] on [[[$flop findITerm CLK] getNet] getName] takes its scan input from\
  [$chain_net getName] and feeds [eco_pin_name $scan_in], [format %.1f $best] um away."

# RECEIVING WITH THE DROP THAT ENDS IT
# receiving = state != WAIT | drop & recv_last. Loads of state[1] low take
# (drop_n | recv_last_n) & state1_n, loads of state[1] high its complement.
set state1_near [status_nearest_copy $state1_n $centre]
if {[llength $low_loads] > 0} {
  set net [status_output [status_take oa21 eco_receiving_n \
    [dict create A1 $drop_n A2 $recv_last_n B $state1_near Y new]]]
  foreach iterm $low_loads {
    status_connect $iterm $net
  }
}
if {[llength $high_loads] > 0} {
  set net [status_output [status_take oai21 eco_receiving \
    [dict create A1 $drop_n A2 $recv_last_n B $state1_near Y new]]]
  foreach iterm $high_loads {
    status_connect $iterm $net
  }
}
close $::plan

# DONT_TOUCH
# Set again on the spares taken, as on every spare left.
foreach inst $::taken {
  $inst setDoNotTouch 1
}
utl::info ECO 188 "Spares: [llength $::taken] taken."

# METAL-ONLY ROUTE
# Nets that gained or lost pins lose their wires and are routed again.
set touched [eco_touched_nets $block]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_write_touched $touched $::env(RESULTS_DIR)/eco_touched_nets.txt
utl::info ECO 189 "Route: [llength $touched] nets to route: [join [lsort [lmap net $touched {$net getName}]] {, }]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
metal_check_cells $block
orfs_write_db $::env(RESULTS_DIR)/1_metal.odb
