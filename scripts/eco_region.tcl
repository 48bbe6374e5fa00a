source [file join [file dirname [info script]] layout_common.tcl]

proc lines_of { file } {
  set stream [open $file]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" } {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

# The gui commands do nothing in a batch session, so this runs under
# openroad -gui on an offscreen display. There an error leaves the session
# waiting and the exit status is always 0, so every error ends the run here
# with an ERROR line, which the make target looks for.
if { [catch {
  set platform [setting FLOW_PLATFORM build/flow/platform/asap7]
  set results [setting REGION_RESULTS build/flow/results/asap7/aod/metal]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $results/6_final.def
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]

  # TAKEN SPARES AND THEIR GROUPS
  set taken [lmap line [lines_of $results/metal_plan.txt] { lindex $line 0 }]
  set groups [lsort -unique [lmap name $taken { regsub {^(spare_g[0-9]+)_.*$} $name {\1} }]]
  set registers [setting REGION_REGISTERS {u_regs.drop_total*}]

  # REGION
  # The box around the groups and the registers, with a margin of 2 um
  set x_low Inf
  set y_low Inf
  set x_high -Inf
  set y_high -Inf
  set boxes [dict create]
  set marked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [regsub {^(spare_g[0-9]+)_.*$} $name {\1}]
    if { $group in $groups } {
      set box [$inst getBBox]
      dict lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif { [string match $registers $name] } {
      lappend marked $name
      set box [$inst getBBox]
    } else {
      continue
    }
    set x_low [expr { min($x_low, [$box xMin] / double($scale)) }]
    set y_low [expr { min($y_low, [$box yMin] / double($scale)) }]
    set x_high [expr { max($x_high, [$box xMax] / double($scale)) }]
    set y_high [expr { max($y_high, [$box yMax] / double($scale)) }]
  }
  if { [llength $taken] == 0 || [llength $marked] == 0 } {
    error "no taken spare in the plan or no register matching '$registers'"
  }
  set margin 2.0
  set area [list [expr { $x_low - $margin }] [expr { $y_low - $margin }] \
    [expr { $x_high + $margin }] [expr { $y_high + $margin }]]

  # HIGHLIGHTS
  # Taken spares red, the other spares of their groups blue, the registers
  # green, the touched nets cyan and the tie nets magenta
  foreach group $groups {
    foreach inst [$block getInsts] {
      if { [string match ${group}_* [$inst getName]] && [$inst getName] ni $taken } {
        gui::highlight_inst [$inst getName] 7
      }
    }
  }
  foreach name $taken {
    gui::highlight_inst $name 4
  }
  foreach name $marked {
    gui::highlight_inst $name 0
  }
  foreach name [lines_of $results/eco_touched_nets.txt] {
    gui::highlight_net $name [expr { [string match spare_g*_low $name] ? 3 : 2 }]
  }

  # LABELS AND SCALE
  foreach group $groups {
    set top -Inf
    set left Inf
    foreach box [dict get $boxes $group] {
      set left [expr { min($left, [lindex $box 0]) }]
      set top [expr { max($top, [lindex $box 3]) }]
    }
    gui::add_label [expr { $left / double($scale) }] [expr { $top / double($scale) + 0.6 }] \
      "group [scan [string range $group 7 end] %d]"
  }
  lassign $area x0 y0
  gui::add_ruler [expr { $x0 + 1 }] [expr { $y0 + 1 }] [expr { $x0 + 11 }] [expr { $y0 + 1 }] ""
  gui::add_label [expr { $x0 + 11.3 }] [expr { $y0 + 1 }] "um" "left center" white
  set legend [list red "taken spares" #8080ff "free spares of the groups" green "registers $registers" \
    cyan "touched nets" magenta "tie nets"]
  set line 0
  foreach { color text } $legend {
    gui::add_label [expr { $x0 + 1 }] [expr { $y0 + 2.5 + 1.2 * [incr line] }] $text "left center" $color
  }

  # Fill, supplies and the other signal nets are off, so that the taken
  # cells and the new wiring stand out.
  save_image -area $area -width [setting REGION_WIDTH 800] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Blockages/Routing false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Instances/Macro false} \
    [setting REGION_IMAGE runs/r14_metal_region.png]
} message] } {
  puts "ERROR eco-region: $message"
  exit 1
}
exit
