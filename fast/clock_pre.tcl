source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. flow clock_pre.tcl]
