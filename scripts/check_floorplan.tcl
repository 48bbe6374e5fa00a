proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set ::failures 0
proc verdict { passed check detail } {
  if { $passed } {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr ::failures
  }
}

proc unreadable { detail } {
  puts "FAIL read: $detail"
  exit 2
}

proc sample { items } {
  set shown [join [lrange $items 0 2] ", "]
  if { [llength $items] > 3 } {
    append shown ", and [expr { [llength $items] - 3 }] more"
  }
  return $shown
}

proc physical { type } {
  foreach pattern {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER} {
    if { [string match $pattern $type] } {
      return 1
    }
  }
  return 0
}

proc um { dbu } {
  return [expr { double($dbu) / $::dbu_per_um }]
}

# SETTINGS OF THE FLOW
# Make reads the settings file and then the platform's, as the flow does, so
# that defaults and derived values come out alike. A run-time copy of the
# platform is used where the settings name one and it exists.
proc flow_settings { config names } {
  set reader [file tempfile reader_file]
  puts $reader "include [file normalize $config]"
  puts $reader {PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)}
  puts $reader {ifeq ($(wildcard $(PLATFORM_DIR)/config.mk),)}
  puts $reader {override PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)}
  puts $reader {endif}
  puts $reader {-include $(PLATFORM_DIR)/config.mk}
  puts $reader {$(foreach name,$(CHECK_NAMES),$(info $(name)=$($(name))))}
  puts $reader {$(info CHECK_HOOKS=$(foreach name,$(filter %_TCL,$(.VARIABLES)),$($(name))))}
  puts $reader {check_print: ; @:}
  close $reader
  set failed [catch { exec make -s --no-print-directory -f $reader_file \
    FLOW_HOME=[setting FLOW_HOME /opt/orfs/flow] CHECK_NAMES=$names check_print 2>@1 } output]
  file delete $reader_file
  if { $failed } {
    unreadable "settings $config: $output"
  }
  set values [dict create]
  foreach line [split $output \n] {
    if { [regexp {^([A-Za-z0-9_]+)=(.*)$} $line -> name value] } {
      dict set values $name [string trim $value]
    }
  }
  return $values
}

set config_file [setting CHECK_CONFIG flow/config.mk]
if { ![file readable $config_file] } {
  unreadable "no settings file $config_file"
}
set layer_settings {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  MAX_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V}
set settings [flow_settings $config_file [concat {CORE_UTILIZATION OUTLINE_UTILIZATION
  CORE_ASPECT_RATIO OUTLINE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO
  TECH_LEF SC_LEF ADDITIONAL_LEFS} $layer_settings]]

# DESIGN
set design_file [setting CHECK_DESIGN build/flow/results/asap7/aod/base/3_3_place_gp.def]
if { ![file readable $design_file] } {
  unreadable "no placed design '$design_file' (set CHECK_DESIGN to a DEF or ODB)"
}
if { [file extension $design_file] eq ".odb" } {
  set failed [catch { read_db $design_file } message]
} else {
  set lefs [setting CHECK_LEFS [concat [dict get $settings TECH_LEF] \
    [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]]]
  set failed 0
  foreach lef $lefs {
    if { ![file readable $lef] } {
      unreadable "no LEF $lef"
    }
    if { [catch { read_lef $lef } message] } {
      set failed 1
      break
    }
  }
  if { !$failed } {
    set failed [catch { read_def $design_file } message]
  }
}
if { $failed || [ord::get_db_block] == "NULL" } {
  unreadable "$design_file: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if { [$core dx] <= 0 || [$core dy] <= 0 } {
  unreadable "$design_file has no rows, so no core outline"
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Scan flops count at their functional twin's area, and the buffers that
# placement and repair add (named by the resizer) not at all, because all of
# them come after the outline is sized.
set target [setting CHECK_UTILIZATION 52]
set tolerance [setting CHECK_UTILIZATION_TOLERANCE 1.5]
set twin_map [setting SCAN_SWAP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}]
set twins [dict create]
foreach {functional scan} $twin_map {
  dict set twins $scan $functional
}
set added_cells [setting CHECK_ADDED_CELLS \
  {^(input|output|place|rebuffer|split|wire|max_cap|max_length|clone|gain|hold|load_slew)[0-9]+$}]
set start_area 0.0
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [physical $type] } {
    continue
  }
  set cell_area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set area [expr { $area + $cell_area }]
  if { [regexp $added_cells [$inst getName]] } {
    continue
  }
  if { [regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> stem suffix]
       && [dict exists $twins $stem] } {
    set twin [$db findMaster [dict get $twins $stem]$suffix]
    if { $twin != "NULL" } {
      set cell_area [expr { [um [$twin getWidth]] * [um [$twin getHeight]] }]
    }
  }
  set start_area [expr { $start_area + $cell_area }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set start [expr { 100.0 * $start_area / $core_area }]
set now [expr { 100.0 * $area / $core_area }]
set passed [expr { abs($start - $target) <= $tolerance }]
set detail [format "%.1f%% at the outline (%.1f%% placed), target %s +/- %s" \
  $start $now $target $tolerance]
foreach name {CORE_UTILIZATION OUTLINE_UTILIZATION} {
  set configured [dict get $settings $name]
  if { $configured ne "" } {
    append detail ", $name $configured"
    if { ![string is double $configured] || abs($configured - $target) > $tolerance } {
      set passed 0
    }
  }
}
verdict $passed utilization $detail

# OUTLINE
set aspect_target [setting CHECK_ASPECT 1.4]
set aspect_tolerance [setting CHECK_ASPECT_TOLERANCE 0.02]
set aspect [expr { double([$core dx]) / [$core dy] }]
set passed [expr { [$core dx] > [$core dy] && abs($aspect / $aspect_target - 1) <= $aspect_tolerance }]
set detail [format "core %.2f x %.2f um, %.3f:1 east-west, die %.2f x %.2f um, target %s:1 +/- %g%%" \
  [um [$core dx]] [um [$core dy]] $aspect [um [$die dx]] [um [$die dy]] \
  $aspect_target [expr { 100 * $aspect_tolerance }]]
# CORE_ASPECT_RATIO is height over width.
foreach {name configured} [list OUTLINE_ASPECT [dict get $settings OUTLINE_ASPECT] \
    CORE_ASPECT_RATIO [dict get $settings CORE_ASPECT_RATIO]] {
  if { $configured eq "" } {
    continue
  }
  append detail ", $name $configured"
  if { ![string is double $configured] || $configured <= 0 } {
    set passed 0
  } elseif { $name eq "CORE_ASPECT_RATIO" } {
    set configured [expr { 1.0 / $configured }]
  }
  if { $passed && abs($configured / $aspect_target - 1) > $aspect_tolerance } {
    set passed 0
  }
}
verdict $passed outline $detail

# MACRO HALOS
# The keep-out around a macro is its own halo where the design has one, else
# the flow's row cut, else the macro placer's halo.
set default_halo [list [dict get $settings MACRO_ROWS_HALO_X] [dict get $settings MACRO_ROWS_HALO_Y]]
if { [lindex $default_halo 0] eq "" || [lindex $default_halo 1] eq "" } {
  set default_halo [dict get $settings MACRO_PLACE_HALO]
}
if { [llength $default_halo] == 1 } {
  lappend default_halo [lindex $default_halo 0]
}
if { [llength $default_halo] != 2 } {
  set default_halo {0 0}
}
set halos [dict create]
foreach macro $macros {
  set halo [$macro getHalo]
  if { $halo != "NULL" } {
    dict set halos $macro [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  } else {
    lassign $default_halo x y
    set x [expr { round($x * $dbu_per_um) }]
    set y [expr { round($y * $dbu_per_um) }]
    dict set halos $macro [list $x $y $x $y]
  }
}

# KEEP-OUTS
# Rows that reach into a halo, unless a hard blockage covers them, and fixed
# cells there break the keep-out. Placed cells count once the placement is
# legal; global placement still lets cells drift over macros, and those are
# only counted.
proc inside { x y box } {
  lassign $box x_low y_low x_high y_high
  return [expr { $x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high }]
}

proc covered { box blockages } {
  lassign $box x_low y_low x_high y_high
  foreach blockage $blockages {
    lassign $blockage b_x_low b_y_low b_x_high b_y_high
    if { $b_x_low <= $x_low && $b_y_low <= $y_low && $b_x_high >= $x_high && $b_y_high >= $y_high } {
      return 1
    }
  }
  return 0
}

set keep_outs [dict create]
foreach macro $macros {
  set box [$macro getBBox]
  lassign [dict get $halos $macro] left bottom right top
  dict set keep_outs $macro [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }] \
    [expr { [$box xMax] + $right }] [expr { [$box yMax] + $top }]]
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set row_sites [dict create]
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  dict lappend row_sites $row_y [list $row_x [$row getSpacing] \
    [expr { $row_x + [$row getSpacing] * [$row getSiteCount] }]]
  foreach {macro keep_out} $keep_outs {
    lassign $keep_out x_low y_low x_high y_high
    set overlap [list [expr { max($x_low, [$box xMin]) }] [expr { max($y_low, [$box yMin]) }] \
      [expr { min($x_high, [$box xMax]) }] [expr { min($y_high, [$box yMax]) }]]
    lassign $overlap o_x_low o_y_low o_x_high o_y_high
    if { $o_x_low < $o_x_high && $o_y_low < $o_y_high && ![covered $overlap $hard_blockages] } {
      lappend intruders "row [$row getName] by [$macro getName]"
    }
  }
}

set legal 1
foreach cell $cells {
  if { ![$cell isPlaced] } {
    continue
  }
  lassign [$cell getLocation] x y
  if { ![dict exists $row_sites $y] } {
    set legal 0
    break
  }
  set on_site 0
  foreach segment [dict get $row_sites $y] {
    lassign $segment row_x step row_end
    if { $x >= $row_x && $x < $row_end && ($x - $row_x) % $step == 0 } {
      set on_site 1
      break
    }
  }
  if { !$on_site } {
    set legal 0
    break
  }
}

set drifting 0
foreach cell $cells {
  if { ![$cell isPlaced] } {
    continue
  }
  set box [$cell getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach {macro keep_out} $keep_outs {
    if { [inside $x $y $keep_out] } {
      if { $legal || [$cell isFixed] } {
        lappend intruders "[$cell getName] by [$macro getName]"
      } else {
        incr drifting
      }
    }
  }
}

set stage [expr { $legal ? "legal placement" : "placement not legal yet, $drifting cells over halos" }]
if { [llength $macros] == 0 } {
  verdict 1 keep-outs "no macros"
} elseif { [llength $intruders] == 0 } {
  verdict 1 keep-outs "no row or cell inside the halos of [llength $macros] macros ($stage)"
} else {
  verdict 0 keep-outs "inside a macro halo: [sample $intruders] ($stage)"
}

# PIN SIDES
# The edge of every port comes from the port table of the interface
# specification.
set interface_file [setting CHECK_INTERFACE doc/interface.rst]
if { [catch { open $interface_file } stream] } {
  unreadable "no interface specification $interface_file"
}
set text [read $stream]
close $stream
set sides [dict create]
set columns {}
set header 0
set row {}
foreach line [concat [split $text \n] {{}}] {
  set starts [regexp {^\s*\* -\s*(.*)$} $line -> first]
  set continues [expr { !$starts && [llength $row] > 0 && [regexp {^\s+-\s*(.*)$} $line -> cell] }]
  if { !$continues && [llength $row] > 0 } {
    if { $header } {
      set columns $row
      set header 0
    } elseif { [llength $row] == [llength $columns] && "edge" in $columns } {
      dict set sides [lindex $row [lsearch $columns port]] [lindex $row [lsearch $columns edge]]
    }
    set row {}
  }
  if { $starts } {
    set row [list [string trim $first "` "]]
  } elseif { $continues } {
    lappend row [string trim $cell "` "]
  }
  if { [string match "*list-table::*" $line] } {
    set header 1
    set columns {}
  }
}
if { [dict size $sides] == 0 } {
  unreadable "no port table with an edge column in $interface_file"
}

set misplaced {}
set unlisted {}
set seen [dict create]
set checked 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name "" port
  dict set seen $port 1
  if { ![dict exists $sides $port] } {
    lappend unlisted $name
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0
       || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set gaps [dict create \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    north [expr { [$die yMax] - [$box yMax] }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set wanted [dict get $sides $port]
  if { $edge ne $wanted || [dict get $gaps $edge] > $dbu_per_um / 10 } {
    lappend misplaced "$name on $edge, not $wanted"
  }
  incr checked
}
set missing {}
foreach port [dict keys $sides] {
  if { ![dict exists $seen $port] } {
    lappend missing $port
  }
}
set problems [concat $misplaced [lmap name $unlisted { string cat $name " not in the table" }] \
  [lmap port $missing { string cat $port " missing" }]]
if { [llength $problems] == 0 } {
  verdict 1 pin-sides "$checked pins on their edges"
} else {
  verdict 0 pin-sides "wrong for [llength $problems] of $pin_count pins: [sample $problems]"
}

# MACRO ORIENTATION
set turned {}
foreach macro $macros {
  if { [$macro getOrient] ni {R0 MY} } {
    set def_name [dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} [$macro getOrient]]
    lappend turned "[$macro getName] [$macro getOrient] ($def_name)"
  }
}
if { [llength $turned] == 0 } {
  verdict 1 macro-orientation "[llength $macros] macros R0 or MY (N or FN)"
} else {
  verdict 0 macro-orientation "turned: [sample $turned]"
}

# MACRO PLACEMENT
# A macro must sit on a core edge that its halo reaches. Beside a west or
# east edge a strip narrower than the halo plus a short row holds only short
# rows, which get no well taps, so that counts as reaching too.
set flush_tolerance [expr { round([setting CHECK_FLUSH_TOLERANCE 0.01] * $dbu_per_um) }]
set short_row [expr { round([setting CHECK_SHORT_ROW 14] * $dbu_per_um) }]
set stray {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { ![$macro isPlaced] } {
    lappend stray "$name unplaced"
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend stray "$name outside the core"
    continue
  }
  lassign [dict get $halos $macro] left bottom right top
  foreach {edge gap reach} [list \
      west [expr { [$box xMin] - [$core xMin] }] [expr { $left + $short_row }] \
      south [expr { [$box yMin] - [$core yMin] }] $bottom \
      east [expr { [$core xMax] - [$box xMax] }] [expr { $right + $short_row }] \
      north [expr { [$core yMax] - [$box yMax] }] $top] {
    if { $gap > $flush_tolerance && $gap < $reach } {
      lappend stray [format "%s %.3f um off the %s edge" $name [um $gap] $edge]
    }
  }
}
if { [llength $stray] == 0 } {
  verdict 1 macro-placement "[llength $macros] macros inside the core, flush where they come near its edge"
} else {
  verdict 0 macro-placement "[sample $stray]"
}

# SCAN CHAINS
proc pins_of { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq $direction && [$iterm getSigType] in {SIGNAL CLOCK} } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of { net } {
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

# Follows a pin back through buffers, inverters and clock gates to a port
proc port_root { iterm } {
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs [pins_of $inst INPUT]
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

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_fanout { net } {
  set found {}
  set nets [list $net]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found $iterm
        } elseif { [llength [pins_of $inst INPUT]] == 1 } {
          foreach output [pins_of $inst OUTPUT] {
            if { [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set scan_cell [setting SCAN_CELL_PATTERN {^SDFH}]
set scan_in_name [setting SCAN_IN scan_in]
set scan_out_name [setting SCAN_OUT scan_out]
set domains [setting SCAN_DOMAINS {clk 14 bus_clk 1 rng_clk 1}]
set first_stage [setting SCAN_SYNC_FIRST_STAGE {(^|[./])meta(_reg)?($|[$\[])}]
set other_sequential [setting SCAN_OTHER_SEQUENTIAL {^(DFF|SDF|DHL|DLL|ASYNC_DFF)[A-Za-z0-9]*_ASAP7}]

set scan_flops [dict create]
set unscanned {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [regexp $scan_cell $master_name] } {
    dict set scan_flops $inst 0
  } elseif { [regexp $other_sequential $master_name] } {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}

set expected {}
foreach {domain count} $domains {
  for { set i 0 } { $i < $count } { incr i } {
    lappend expected $domain
  }
}

set faults {}
set open 0
set lengths [dict create]
for { set index 0 } { $index < [llength $expected] } { incr index } {
  set domain [lindex $expected $index]
  set scan_in [$block findBTerm "$scan_in_name\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_name\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    lappend faults "no port $scan_in_name\[$index\] or $scan_out_name\[$index\]"
    continue
  }

  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  set broken 0
  while { $net != "NULL" } {
    set reached [scan_fanout $net]
    set pins [lsearch -all -inline -glob $reached "*dbITerm*"]
    if { [llength $pins] == 0 } {
      set ended [expr { [lsearch -exact $reached $scan_out] >= 0 }]
      break
    }
    set flop [[lindex $pins 0] getInst]
    if { [llength $pins] > 1 } {
      lappend faults "chain $index forks after [expr { $length ? [$last getName] : {its input} }]"
      set broken 1
      break
    }
    if { ![dict exists $scan_flops $flop] || [dict get $scan_flops $flop] } {
      lappend faults "chain $index meets [$flop getName] twice or off the scan cells"
      set broken 1
      break
    }
    dict set scan_flops $flop 1
    set root [port_root [$flop findITerm CLK]]
    if { $root ne $domain } {
      lappend faults "chain $index ($domain) holds [$flop getName] clocked from '$root'"
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }

  if { $length == 0 } {
    incr open
  } elseif { !$ended } {
    if { !$broken } {
      lappend faults "chain $index breaks after [$last getName]"
    }
  } else {
    if { [regexp $first_stage [$last getName]] } {
      lappend faults "chain $index ends on the first synchronizer stage [$last getName]"
    }
    dict lappend lengths $domain $length
  }
}

set stranded [llength [lsearch -all [dict values $scan_flops] 0]]
set scan_enable_name [setting SCAN_ENABLE scan_en]
set loose_enables 0
foreach flop [dict keys $scan_flops] {
  if { [port_root [$flop findITerm SE]] ne $scan_enable_name } {
    incr loose_enables
  }
}
if { $open == [llength $expected] } {
  verdict 0 chains "not stitched: no scan input reaches its scan output through a scan flop\
    ([dict size $scan_flops] scan flops)"
} else {
  if { $open > 0 } {
    lappend faults "$open chains not stitched"
  }
  if { $stranded > 0 } {
    lappend faults "$stranded scan flops on no chain"
  }
  if { [llength $unscanned] > 0 } {
    lappend faults "[llength $unscanned] flops without scan: [sample $unscanned]"
  }
  if { $loose_enables > 0 } {
    lappend faults "$loose_enables scan flops with SE not from $scan_enable_name"
  }
  set summary {}
  foreach {domain count} $domains {
    set found [expr { [dict exists $lengths $domain] ? [dict get $lengths $domain] : {} }]
    if { [llength $found] != $count } {
      lappend faults "$domain has [llength $found] whole chains, not $count"
    } elseif { [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1 } {
      lappend faults "$domain chains unbalanced ([tcl::mathfunc::min {*}$found] to\
        [tcl::mathfunc::max {*}$found] flops)"
    }
    if { [llength $found] > 0 } {
      lappend summary "$domain [llength $found] x [tcl::mathfunc::min {*}$found]-[tcl::mathfunc::max {*}$found]"
    }
  }
  if { [llength $faults] == 0 } {
    verdict 1 chains "[llength $expected] chains, [dict size $scan_flops] flops: [join $summary {, }]"
  } else {
    verdict 0 chains [sample $faults]
  }
}

# ROUTING LAYERS
set top_name [setting CHECK_TOP_LAYER M7]
set top_layer [$tech findLayer $top_name]
if { $top_layer == "NULL" } {
  unreadable "no layer $top_name in the technology"
}
set top_level [$top_layer getRoutingLevel]
set high {}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if { $max_layer ne $top_name } {
  lappend high "MAX_ROUTING_LAYER '$max_layer'"
}
foreach name [lrange $layer_settings 1 end] {
  set layer_name [dict get $settings $name]
  if { $layer_name eq "" } {
    continue
  }
  set layer [$tech findLayer $layer_name]
  if { $layer == "NULL" || [$layer getRoutingLevel] > $top_level } {
    lappend high "$name $layer_name"
  }
}
foreach hook [dict get $settings CHECK_HOOKS] {
  if { ![file readable $hook] } {
    continue
  }
  set stream [open $hook]
  foreach line [split [read $stream] \n] {
    if { [regexp {set_routing_layers.*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)} $line -> low high_name]
         && [set layer [$tech findLayer $high_name]] != "NULL"
         && [$layer getRoutingLevel] > $top_level } {
      lappend high "[file tail $hook] signal layers up to $high_name"
    }
  }
  close $stream
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if { [llength $high] == 0 } {
  verdict 1 routing-layers "signals up to $top_name (MAX_ROUTING_LAYER $max_layer)"
} else {
  verdict 0 routing-layers "above $top_name: [sample $high]"
}

if { $failures > 0 } {
  puts "failed: $failures of 8 checks"
  exit 1
}
puts "all checks passed"
exit 0
