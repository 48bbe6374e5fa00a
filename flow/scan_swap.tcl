proc scan_setting { name default } {
  if { [info exists ::$name] } {
    return [set ::$name]
  }
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable_name [scan_setting SCAN_ENABLE scan_en]
set scan_enable [$block findBTerm $scan_enable_name]
if { $scan_enable == "NULL" } {
  error "scan_swap: no port $scan_enable_name"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_name]
  $scan_enable connect $scan_enable_net
}

# FLOP TO SCAN FLOP MAP
# Pairs of cell stems, without the threshold-voltage suffix, which is kept.
set swap_map [scan_setting SCAN_SWAP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}]
set other_sequential [scan_setting SCAN_OTHER_SEQUENTIAL \
  {^(DFF|SDF|DHL|DLL|ASYNC_DFF)[A-Za-z0-9]*_ASAP7}]

set targets {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> stem suffix]
       && [dict exists $swap_map $stem] } {
    lappend targets [list $inst [dict get $swap_map $stem]$suffix]
  } elseif { [regexp $other_sequential $master_name]
             && ![regexp {^SDFH} $master_name] } {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}

# SWAP
# swapMaster needs equal pin lists, so every flop is rebuilt under its own
# name with its placement and connections carried over.
set swapped [dict create]
foreach target $targets {
  lassign $target inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    error "scan_swap: master $scan_master_name is not loaded"
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  if { $dont_touch } {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "scan_swap: $scan_master_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  if { $dont_touch } {
    $scan_inst setDoNotTouch 1
  }

  dict incr swapped $scan_master_name
}

# REPORT
foreach {master count} $swapped {
  puts "scan_swap: $count flops now $master"
}
puts "scan_swap: [llength $targets] flops swapped, SE on $scan_enable_name,\
  SI open until the chains are stitched"
if { [llength $unscanned] > 0 } {
  puts "scan_swap: warning: [llength $unscanned] sequential cells have no scan twin\
    and stay off the chains:"
  foreach entry $unscanned {
    puts "  $entry"
  }
}
