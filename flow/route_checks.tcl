source [file join [file dirname [info script]] routing.tcl]

check_scan_enable scan_en
