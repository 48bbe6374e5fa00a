read_db $::env(FLOW_ODB)
source [file join [file dirname [info script]] pins.tcl]
write_def $::env(FLOW_DEF_OUT)
