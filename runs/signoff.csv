name,figure,value
aod,bench_beamscan_cycles,4608
aod,bench_estimate_cycles,13558
aod,bench_lanes,4
aod,bench_ndp_start_ns,139141
aod,bench_result_end_ns,154732
aod,cell_area_um2,7956.15
aod,core_area_um2,32006
aod,die_area_um2,33592.3
aod,estimate_cycles_at_3_lanes,15094
aod,excepted_endpoints,21673
aod,exceptions,27
aod,hold_slack_ns,0.012078
aod,max_delays_ns,11.8929
aod,period_ns,0.892857
aod,power_mw,93.2162
aod,setup_slack_ns,0.038435
aod,synth_cells,39164
aod,timed_endpoints,49968
aod,wire_length_um,440622
aod_eco,bench_beamscan_cycles,4608
aod_eco,bench_estimate_cycles,13558
aod_eco,bench_lanes,4
aod_eco,bench_ndp_start_ns,139141
aod_eco,bench_result_end_ns,154732
aod_eco,cell_area_um2,7956.34
aod_eco,core_area_um2,32006
aod_eco,die_area_um2,33592.3
aod_eco,estimate_cycles_at_3_lanes,15094
aod_eco,excepted_endpoints,21673
aod_eco,exceptions,27
aod_eco,hold_slack_ns,0.012078
aod_eco,max_delays_ns,11.8929
aod_eco,period_ns,0.892857
aod_eco,power_mw,93.2162
aod_eco,setup_slack_ns,0.038434
aod_eco,synth_cells,39112
aod_eco,timed_endpoints,49968
aod_eco,wire_length_um,440786
aod_fast,bench_beamscan_cycles,4608
aod_fast,bench_estimate_cycles,13558
aod_fast,bench_lanes,4
aod_fast,bench_ndp_start_ns,139141
aod_fast,bench_result_end_ns,153719
aod_fast,cell_area_um2,8074.56
aod_fast,core_area_um2,32006
aod_fast,die_area_um2,33592.3
aod_fast,estimate_cycles_at_3_lanes,15094
aod_fast,excepted_endpoints,21705
aod_fast,exceptions,27
aod_fast,hold_slack_ns,0.011107
aod_fast,max_delays_ns,11.8333
aod_fast,period_ns,0.83333
aod_fast,power_mw,99.7753
aod_fast,setup_slack_ns,0.010945
aod_fast,synth_cells,38777
aod_fast,timed_endpoints,49968
aod_fast,wire_length_um,444603
aod_fast_b,bench_beamscan_cycles,4608
aod_fast_b,bench_estimate_cycles,13558
aod_fast_b,bench_lanes,4
aod_fast_b,bench_ndp_start_ns,139141
aod_fast_b,bench_result_end_ns,153719
aod_fast_b,cell_area_um2,7579.12
aod_fast_b,core_area_um2,32006
aod_fast_b,die_area_um2,33592.3
aod_fast_b,estimate_cycles_at_3_lanes,15094
aod_fast_b,excepted_endpoints,21705
aod_fast_b,exceptions,27
aod_fast_b,hold_slack_ns,0.011985
aod_fast_b,max_delays_ns,11.8333
aod_fast_b,period_ns,0.83333
aod_fast_b,power_mw,99.5272
aod_fast_b,setup_slack_ns,0.029657
aod_fast_b,synth_cells,38777
aod_fast_b,timed_endpoints,49968
aod_fast_b,wire_length_um,460758
aod_fast_status,bench_beamscan_cycles,4608
aod_fast_status,bench_estimate_cycles,13558
aod_fast_status,bench_lanes,4
aod_fast_status,bench_ndp_start_ns,139141
aod_fast_status,bench_result_end_ns,153719
aod_fast_status,cell_area_um2,7579.12
aod_fast_status,core_area_um2,32006
aod_fast_status,die_area_um2,33592.3
aod_fast_status,estimate_cycles_at_3_lanes,15094
aod_fast_status,excepted_endpoints,21707
aod_fast_status,exceptions,27
aod_fast_status,hold_slack_ns,0.011985
aod_fast_status,max_delays_ns,11.8333
aod_fast_status,period_ns,0.83333
aod_fast_status,power_mw,99.5312
aod_fast_status,setup_slack_ns,0.029657
aod_fast_status,synth_cells,38979
aod_fast_status,timed_endpoints,49973
aod_fast_status,wire_length_um,460991
aod_metal,bench_beamscan_cycles,4608
aod_metal,bench_estimate_cycles,13558
aod_metal,bench_lanes,4
aod_metal,bench_ndp_start_ns,139141
aod_metal,bench_result_end_ns,154732
aod_metal,cell_area_um2,8051.57
aod_metal,core_area_um2,32006
aod_metal,die_area_um2,33592.3
aod_metal,estimate_cycles_at_3_lanes,15094
aod_metal,excepted_endpoints,21705
aod_metal,exceptions,27
aod_metal,hold_slack_ns,0.012077
aod_metal,max_delays_ns,11.8929
aod_metal,period_ns,0.892857
aod_metal,power_mw,93.219
aod_metal,setup_slack_ns,0.038437
aod_metal,synth_cells,38631
aod_metal,timed_endpoints,49968
aod_metal,wire_length_um,442206
aod_spare,bench_beamscan_cycles,4608
aod_spare,bench_estimate_cycles,13558
aod_spare,bench_lanes,4
aod_spare,bench_ndp_start_ns,139141
aod_spare,bench_result_end_ns,154732
aod_spare,cell_area_um2,8051.57
aod_spare,core_area_um2,32006
aod_spare,die_area_um2,33592.3
aod_spare,estimate_cycles_at_3_lanes,15094
aod_spare,excepted_endpoints,21673
aod_spare,exceptions,27
aod_spare,hold_slack_ns,0.012077
aod_spare,max_delays_ns,11.8929
aod_spare,period_ns,0.892857
aod_spare,power_mw,93.2188
aod_spare,setup_slack_ns,0.038437
aod_spare,synth_cells,39112
aod_spare,timed_endpoints,49968
aod_spare,wire_length_um,441621
aod_status,bench_beamscan_cycles,4608
aod_status,bench_estimate_cycles,13558
aod_status,bench_lanes,4
aod_status,bench_ndp_start_ns,139141
aod_status,bench_result_end_ns,154732
aod_status,cell_area_um2,8051.57
aod_status,core_area_um2,32006
aod_status,die_area_um2,33592.3
aod_status,estimate_cycles_at_3_lanes,15094
aod_status,excepted_endpoints,21707
aod_status,exceptions,27
aod_status,hold_slack_ns,0.012077
aod_status,max_delays_ns,11.8929
aod_status,period_ns,0.892857
aod_status,power_mw,93.2207
aod_status,setup_slack_ns,0.03844
aod_status,synth_cells,39103
aod_status,timed_endpoints,49973
aod_status,wire_length_um,442336
