proc scan_setting { name default } {
  if { [info exists ::$name] } {
    return [set ::$name]
  }
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc scan_pins { net direction } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_pins_of { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq $direction && [$iterm getSigType] in {SIGNAL CLOCK} } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc scan_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# clock port, or returns an empty string.
proc scan_clock_root { iterm } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [scan_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs [scan_pins_of $inst INPUT]
    if { [[$driver getMTerm] getName] eq "GCLK" } {
      set iterm [$inst findITerm CLK]
    } elseif { [llength $inputs] == 1 } {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_new_net { block base } {
  set name $base
  for { set n 1 } { [$block findNet $name] != "NULL" } { incr n } {
    set name ${base}_$n
  }
  return [odb::dbNet_create $block $name]
}

set block [ord::get_db_block]
set scan_cell [scan_setting SCAN_CELL_PATTERN {^SDFH}]
set scan_in_name [scan_setting SCAN_IN scan_in]
set scan_out_name [scan_setting SCAN_OUT scan_out]
set domains [scan_setting SCAN_DOMAINS {clk 14 bus_clk 1 rng_clk 1}]
set first_stage [scan_setting SCAN_SYNC_FIRST_STAGE {(^|[./])meta(_reg)?($|[$\[])}]

# SCAN FLOPS BY CLOCK DOMAIN
set members [dict create]
set strays {}
set unplaced 0
foreach inst [$block getInsts] {
  if { ![regexp $scan_cell [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if { ![dict exists $domains $root] } {
    lappend strays "[$inst getName] (clock from '$root')"
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend members $root [list $inst $x $y]
}

if { [llength $strays] > 0 } {
  puts "scan_stitch: flops outside the domains $domains:"
  foreach stray [lrange $strays 0 19] {
    puts "  $stray"
  }
  error "scan_stitch: [llength $strays] scan flops have no known clock domain"
}
if { $unplaced > 0 } {
  error "scan_stitch: $unplaced scan flops are not placed; stitch after a global placement"
}

# CHAIN ORDER
# Each domain is cut into one horizontal stripe a chain, of equal flop
# counts, and every stripe is walked in a serpentine over bands whose number
# balances the horizontal sweeps against the vertical steps inside a band.
set chains {}
set first_chain 0
foreach {domain count} $domains {
  if { ![dict exists $members $domain] } {
    error "scan_stitch: no scan flops in domain $domain"
  }
  set flops [lsort -integer -index 2 [dict get $members $domain]]
  set total [llength $flops]
  if { $total < $count } {
    error "scan_stitch: $total flops in $domain cannot fill $count chains"
  }

  set start 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set length [expr { $total / $count + ($chain < $total % $count ? 1 : 0) }]
    set stripe [lrange $flops $start [expr { $start + $length - 1 }]]
    incr start $length

    set xs [lmap flop $stripe { lindex $flop 1 }]
    set ys [lmap flop $stripe { lindex $flop 2 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_low) }]
    set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_low) }]
    set bands [expr { max(1, round(sqrt($length * $height / (3.0 * $width)))) }]

    set order {}
    for { set band 0 } { $band < $bands } { incr band } {
      set in_band {}
      foreach flop $stripe {
        set index [expr { min($bands - 1, int(([lindex $flop 2] - $y_low) * $bands / $height)) }]
        if { $index == $band } {
          lappend in_band $flop
        }
      }
      set direction [expr { $band % 2 ? "-decreasing" : "-increasing" }]
      lappend order {*}[lsort -integer $direction -index 1 $in_band]
    }

    # A first synchronizer stage must not drive the scan output, so the
    # last other flop moves to the end.
    set last [expr { [llength $order] - 1 }]
    if { [regexp $first_stage [[lindex $order $last 0] getName]] } {
      for { set i $last } { $i >= 0 } { incr i -1 } {
        if { ![regexp $first_stage [[lindex $order $i 0] getName]] } {
          break
        }
      }
      if { $i < 0 } {
        error "scan_stitch: chain [expr { $first_chain + $chain }] holds only first synchronizer stages"
      }
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    lappend chains [list [expr { $first_chain + $chain }] $domain [lmap flop $order { lindex $flop 0 }]]
  }
  incr first_chain $count
}

# STITCH
set report {}
foreach chain $chains {
  lassign $chain index domain flops

  set scan_in [$block findBTerm "$scan_in_name\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_name\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan_stitch: no port $scan_in_name\[$index\] or $scan_out_name\[$index\]"
  }

  # Scan input, past any port buffers
  set source [$scan_in getNet]
  if { $source == "NULL" } {
    set source [scan_new_net $block "$scan_in_name\[$index\]"]
    $scan_in connect $source
  }
  while { 1 } {
    set loads [scan_pins $source INPUT]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set outputs [scan_pins_of $inst OUTPUT]
    if { [llength [scan_pins_of $inst INPUT]] != 1 || [llength $outputs] != 1
         || [[lindex $outputs 0] getNet] == "NULL" } {
      break
    }
    set source [[lindex $outputs 0] getNet]
  }

  # Flop to flop
  set wire 0
  set previous ""
  foreach inst $flops {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $source
    if { $previous ne "" } {
      set wire [expr { $wire + abs([[$inst getBBox] xMin] - [[$previous getBBox] xMin])
                       + abs([[$inst getBBox] yMin] - [[$previous getBBox] yMin]) }]
    }
    set qn [$inst findITerm QN]
    set source [$qn getNet]
    if { $source == "NULL" } {
      set source [scan_new_net $block scan_$index]
      $qn connect $source
    }
    set previous $inst
  }

  # Scan output, replacing the tie behind any port buffers
  set sink $scan_out
  set net [$scan_out getNet]
  while { $net != "NULL" } {
    set driver [scan_driver $net]
    if { $driver eq "" || [string match "*dbBTerm*" $driver] } {
      break
    }
    set inst [$driver getInst]
    set inputs [scan_pins_of $inst INPUT]
    if { [llength $inputs] != 1 } {
      break
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }
  if { $net != "NULL" } {
    $sink disconnect
    set driver [scan_driver $net]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
      if { $driver ne "" && ![string match "*dbBTerm*" $driver]
           && [llength [scan_pins_of [$driver getInst] INPUT]] == 0 } {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  $sink connect $source

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend report [format "chain %d %s %d flops, %.0f um, %s to %s" $index $domain \
    [llength $flops] [expr { double($wire) / $dbu }] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
  lappend report {*}[lmap inst $flops { string cat "  " [$inst getName] }]
}

# REPORT
foreach line $report {
  if { ![string match "  *" $line] } {
    puts "scan_stitch: $line"
  }
}
set report_file [scan_setting SCAN_REPORT ""]
if { $report_file eq "" && [info exists ::env(REPORTS_DIR)] } {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
if { $report_file ne "" } {
  set stream [open $report_file w]
  puts $stream [join $report \n]
  close $stream
  puts "scan_stitch: chain order in $report_file"
}
