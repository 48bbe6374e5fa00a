source [file join [file dirname [info script]] ../../flow/tracks.tcl]
reserve_tracks
