proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc unreadable { check detail } {
  puts "FAIL $check: $detail"
  exit 2
}

# LAYOUT
# A DEF is read over the kit's LEFs. A database must come from a tool of the
# same version as the one that reads it.
proc read_layout { check default } {
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set layout [setting LAYOUT $default]
  if { ![file readable $layout] } {
    unreadable $check "cannot read the layout '$layout'"
  }
  if { [file extension $layout] eq ".odb" } {
    set failed [catch { read_db $layout } message]
  } else {
    set lefs [setting LAYOUT_LEFS [concat $platform/lef/asap7_tech_1x_201209.lef \
      $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]]
    set failed 0
    foreach lef $lefs {
      if { ![file readable $lef] } {
        unreadable $check "cannot read the LEF '$lef'"
      }
      if { [set failed [catch { read_lef $lef } message]] } {
        break
      }
    }
    if { !$failed } {
      set failed [catch { read_def $layout } message]
    }
  }
  if { $failed || [ord::get_db_block] == "NULL" } {
    unreadable $check "$layout: $message"
  }
  return $layout
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# CLOCK NETWORK
# A clock gate passes CLK on to GCLK, and a buffer or inverter is a cell with
# one signal input and one output. Any other load ends the clock network.
proc signal_pins { inst direction } {
  set pins {}
  foreach pin [$inst getITerms] {
    if { [$pin getIoType] eq $direction && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK} } {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_gate { inst } {
  return [expr { [$inst findITerm GCLK] != "NULL" }]
}

# The net that a load pin passes the clock on to, or an empty string
proc clock_next_net { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return ""
  }
  if { [clock_gate $inst] } {
    return [expr { [[$iterm getMTerm] getName] eq "CLK" ? [[$inst findITerm GCLK] getNet] : "" }]
  }
  set outputs [signal_pins $inst OUTPUT]
  if { [llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1 } {
    return [[lindex $outputs 0] getNet]
  }
  return ""
}

# The nets that a clock port reaches, each with the number of register,
# macro and clock gate pins that it drives, and the sink pins, each with the
# number of buffers and inverters before it. A clock gate counts on its input
# net, as the router counts it, and starts a network of its own.
proc clock_network { port } {
  set nets [dict create]
  set sinks [dict create]
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return [list $nets $sinks]
  }
  set queue [list [list [$bterm getNet] 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net buffers
    if { $net == "NULL" || [dict exists $nets $net] } {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set next [clock_next_net $iterm]
      if { $next eq "" } {
        dict set sinks $iterm $buffers
        incr count
      } elseif { [clock_gate [$iterm getInst]] } {
        lappend queue [list $next $buffers]
        incr count
      } else {
        lappend queue [list $next [expr { $buffers + 1 }]]
      }
    }
    dict set nets $net $count
  }
  return [list $nets $sinks]
}
