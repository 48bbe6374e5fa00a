set ::fast_b_dir [file dirname [file normalize [info script]]]
source [file join $::fast_b_dir repair.tcl]

proc repair_timing_helper { args } {
  source [file join $::fast_b_dir sram_offset.tcl]
  source [file join $::fast_b_dir scan_order.tcl]
  guarded_repair $::env(CTS_SETUP_MARGIN) "Clock tree"
}

source [file join $::fast_b_dir .. flow clock_post.tcl]
