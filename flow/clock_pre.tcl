source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off the net here and go
# onto leaf nets of the register tree once it stands.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend ::sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 1001 "Clock tree: [llength $::sram_clocks] SRAM clock pins held off the tree."

# TREE ESTIMATES
# The trunks are routed on the trunk layers and the leaves below them. The
# platform's clock wire of 51 ohm/um is far above either, so the estimates
# take M5.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer M5
