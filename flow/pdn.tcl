# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS ON M6 AND M7
# A strap 0.16 um wide covers the three free tracks between two reserved
# ones and keeps the minimum spacing to both, so its partner of the other net
# sits four tracks further on. The grid generator counts the offset from the
# core edge to the centre of the first strap.
source [file join [file dirname [info script]] tracks.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width 0.16
set strap_spacing 0.096
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set core_low [expr {[$layer getDirection] eq "HORIZONTAL" ? [$core yMin] : [$core xMin]}]
  set first [lsearch -inline -integer -sorted -bisect [reserved_tracks $layer_name] $core_low]
  set centre [expr {$first + 2 * [$layer getPitch]}]
  if {$centre < $core_low} {
    incr centre [expr {4 * [$layer getPitch]}]
  }
  set offset($layer_name) [expr {($centre - $core_low) / double($dbu)}]
}

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 for the cells, and a mesh on M8 and
# M9 that carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch 5.376 -offset $offset(M6)
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch 10.752 -offset $offset(M7)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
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
add_pdn_connect -grid sram -layers {M5 M6}
