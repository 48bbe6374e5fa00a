source [file join [file dirname [info script]] checks.tcl]

reserve_tracks
check_reserved_tracks
check_macros
check_supplies 1
