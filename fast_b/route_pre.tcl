set ::fast_b_dir [file dirname [file normalize [info script]]]
source [file join $::fast_b_dir repair.tcl]

# The global route stage calls repair_timing_helper after its design repair.
proc repair_timing_helper { args } {
  guarded_repair $::env(GRT_SETUP_MARGIN) "Global route" $::env(SLVT_RECOVERY_FLOOR)
}

source [file join $::fast_b_dir .. flow route_pre.tcl]
