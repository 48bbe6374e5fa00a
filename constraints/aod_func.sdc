# CLOCKS
set clk_period 892.857
set bus_clk_period 1000
set rng_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name bus_clk -period $bus_clk_period [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

create_clock -name rng_clk -period $rng_clk_period [get_ports rng_clk]
set_clock_uncertainty -setup 300 [get_clocks rng_clk]
set_clock_uncertainty -hold 8 [get_clocks rng_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# The layout flow sets TEST_INPUTS_FREE=1 and leaves scan_en and test_mode
# unconstrained here, so that the shift paths get hold repair along with the
# functional ones. Sign-off reads this file without it.
set test_inputs_free [expr {[info exists ::env(TEST_INPUTS_FREE)] && $::env(TEST_INPUTS_FREE) eq "1"}]
if {!$test_inputs_free} {
    # Scan and the reset bypass are off in functional mode
    set_case_analysis 0 [get_ports test_mode]
    # The chains never shift in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a single timing view, so they get a wider margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# FFT STREAM (clk)
set outside [at_mean_arrival clk]
set fft_in [get_ports fft_* -filter {direction == input}]
set_input_delay {*}$outside -max 400 $fft_in
set_input_delay {*}$outside -min 0 $fft_in
set_output_delay {*}$outside -max 400 [get_ports fft_ready]
set_output_delay {*}$outside -min 0 [get_ports fft_ready]

# RESULT PORT (clk)
set_input_delay {*}$outside -max 360 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set res_out [get_ports res_* -filter {direction == output}]
set_output_delay {*}$outside -max 360 $res_out
set_output_delay {*}$outside -min 0 $res_out

# PASS-THROUGH BUS (bus_clk)
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max 500 [get_ports bus_i_*]
set_input_delay {*}$outside -min 0 [get_ports bus_i_*]
set_output_delay {*}$outside -max 500 [get_ports bus_o_*]
set_output_delay {*}$outside -min 0 [get_ports bus_o_*]

# RING (rng_clk)
set outside [at_mean_arrival rng_clk]
set_input_delay {*}$outside -max 5000 [get_ports rng_i_*]
set_input_delay {*}$outside -min 0 [get_ports rng_i_*]
set_output_delay {*}$outside -max 5000 [get_ports rng_o_*]
set_output_delay {*}$outside -min 0 [get_ports rng_o_*]

# SCAN PORTS
if {$test_inputs_free} {
    # The flow times the chains at the functional clocks, with half of each
    # domain's period outside, as in shift mode. The early delay of the scan
    # inputs lies 25 ps below shift mode's, so that hold repair leaves these
    # port paths that much more margin: detailed routing took up to 20 ps of
    # it (run r08).
    set scan_in_early -25
    set clk_scan_in {}
    set clk_scan_out {}
    for {set bit 0} {$bit < 14} {incr bit} {
        lappend clk_scan_in "scan_in\[$bit\]"
        lappend clk_scan_out "scan_out\[$bit\]"
    }
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports $clk_scan_in]
    set_input_delay {*}$outside -min $scan_in_early [get_ports $clk_scan_in]
    set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports $clk_scan_out]
    set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]

    set outside [at_mean_arrival bus_clk]
    set_input_delay {*}$outside -max [expr {$bus_clk_period / 2}] [get_ports {scan_in[14]}]
    set_input_delay {*}$outside -min $scan_in_early [get_ports {scan_in[14]}]
    set_output_delay {*}$outside -max [expr {$bus_clk_period / 2}] [get_ports {scan_out[14]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]

    set outside [at_mean_arrival rng_clk]
    set_input_delay {*}$outside -max [expr {$rng_clk_period / 2}] [get_ports {scan_in[15]}]
    set_input_delay {*}$outside -min $scan_in_early [get_ports {scan_in[15]}]
    set_output_delay {*}$outside -max [expr {$rng_clk_period / 2}] [get_ports {scan_out[15]}]
    set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

    # scan_en reaches all three domains. Shift mode times it against each
    # clock, so it gets the same early delay here for hold repair. It has no
    # late delay, since the functional clocks would time it across domains.
    foreach clock {clk bus_clk rng_clk} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
    }
} else {
    # The chains are read only in shift mode, which gives these ports their
    # budgets, so here one period bounds them. Until the chains are stitched
    # the outputs are tied low and nothing reaches the ports.
    set chain_ends [lmap pin [get_fanin -to [get_ports scan_out*] -flat -startpoints_only] {get_full_name $pin}]
    if {[lsearch -glob $chain_ends */*] >= 0} {
        # Scan inputs, not read in functional mode
        set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_in*]
        # Scan outputs, not read in functional mode
        set_max_delay -ignore_clock_latency $clk_period -to [get_ports scan_out*]
    }
}

# CROSSING (rng_clk and clk)
# The ring holds the payload from before the request rises until it has seen
# the acknowledge, and the clk side reads it no sooner than two clk edges after
# the request reaches its synchronizer. The outcome and read data are held
# with the acknowledge in the same way. A bound of one clk period keeps every
# bit of a transfer well inside that window, in both directions.
# Request and held payload, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks rng_clk] -to [get_clocks clk]
# Request and payload are asynchronous to clk, so they have no hold check
set_false_path -hold -from [get_clocks rng_clk] -to [get_clocks clk]
# Acknowledge, outcome, read data and the clk side's reset, bounded as above
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks rng_clk]
# These are asynchronous to rng_clk, so they have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks rng_clk]

# RESETS
# Each reset input is asynchronous and goes to the first stage of its own
# synchronizer. One period of that clock bounds the pin's own delay, so that it
# adds no more than the cycle that the synchronizer may lose anyway.
# Asynchronous core reset, bounded to its first stage
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [get_pins u_rst.meta*/D]
# Asynchronous core reset, so no hold check
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst.meta*/D]
# Asynchronous bus reset, bounded to its first stage
set_max_delay -ignore_clock_latency $bus_clk_period -from [get_ports bus_rst_n] -to [get_pins u_bus_rst.meta*/D]
# Asynchronous bus reset, so no hold check
set_false_path -hold -from [get_ports bus_rst_n] -to [get_pins u_bus_rst.meta*/D]
# Asynchronous ring reset, bounded to its first stage
set_max_delay -ignore_clock_latency $rng_clk_period -from [get_ports rng_rst_n] -to [get_pins u_rng_rst.meta*/D]
# Asynchronous ring reset, so no hold check
set_false_path -hold -from [get_ports rng_rst_n] -to [get_pins u_rng_rst.meta*/D]
