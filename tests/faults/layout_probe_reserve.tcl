source [file join [file dirname [info script]] ../../flow/tracks.tcl]
source [file join [file dirname [info script]] ../../flow/strap_vias.tcl]
add_strap_vias
reserve_tracks
