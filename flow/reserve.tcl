source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] strap_vias.tcl]

add_strap_vias
reserve_tracks
check_reserved_tracks
check_macros
check_supplies 1
