# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP TRACKS ON M6 AND M7
# Every fourth track is reserved, and a wire on it must keep the spacing that
# the LEF's table asks beside our straps. Above 0.032 um that is 0.072 um,
# which no legal width (0.032, then 0.16) leaves between two reserved tracks.
# The straps are therefore single tracks of 0.032 um, on the two outer free
# tracks of a group, so that their vias keep the cut spacing. The partner of
# the other net sits one group further on.
source [file join [file dirname [info script]] tracks.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width 0.032
set strap_spacing 0.224
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set core_low [expr {[$layer getDirection] eq "HORIZONTAL" ? [$core yMin] : [$core xMin]}]
  set first [lsearch -inline -integer -sorted -bisect [reserved_tracks $layer_name] $core_low]
  set centre [expr {$first + 2 * $pitch}]
  if {$centre - $pitch < $core_low} {
    incr centre [expr {4 * $pitch}]
  }
  foreach side {-1 1} {
    set offset($layer_name,$side) [expr {($centre + $side * $pitch - $core_low) / double($dbu)}]
  }
}

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 for the cells, and a mesh on M8 and
# M9 that carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
foreach side {-1 1} {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch 2.816 -offset $offset(M6,$side)
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch 5.376 -offset $offset(M7,$side)
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The grid generator finds no via from the 0.12 um M5 straps to the 0.032 um
# M6 straps, so the POST_PDN hook places those vias.
# Cut pitches wider than the generator's own, which break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
# Supply pins are M4 rails across each macro; M5 straps cross them.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
