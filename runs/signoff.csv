name,figure,value
nx_exchange,bench_barrier_latency_cycles,8
nx_exchange,bench_record_latency_cycles,11
nx_exchange,bench_sustained_permille,778
nx_exchange,bench_window_end_ns,7573
nx_exchange,bench_window_start_ns,5795
nx_exchange,cell_area_um2,3728.81
nx_exchange,core_area_um2,160316
nx_exchange,die_area_um2,160324
nx_exchange,excepted_endpoints,12
nx_exchange,exceptions,6
nx_exchange,hold_slack_ns,0.006197
nx_exchange,max_delays_ns,0.889
nx_exchange,period_ns,0.889
nx_exchange,power_mw,564.33
nx_exchange,setup_slack_ns,0.0109
nx_exchange,synth_cells,10724
nx_exchange,timed_endpoints,30038
nx_exchange,wire_length_um,370876
nx_exchange_b0,bench_barrier_latency_cycles,8
nx_exchange_b0,bench_record_latency_cycles,11
nx_exchange_b0,bench_sustained_permille,776
nx_exchange_b0,bench_window_end_ns,7573
nx_exchange_b0,bench_window_start_ns,5795
nx_exchange_b0,cell_area_um2,3737.03
nx_exchange_b0,core_area_um2,160316
nx_exchange_b0,die_area_um2,160324
nx_exchange_b0,eco_cells_removed,0
nx_exchange_b0,eco_cells_resized,0
nx_exchange_b0,eco_disturbance,144
nx_exchange_b0,excepted_endpoints,12
nx_exchange_b0,exceptions,6
nx_exchange_b0,hold_slack_ns,0.006205
nx_exchange_b0,max_delays_ns,0.889
nx_exchange_b0,period_ns,0.889
nx_exchange_b0,power_mw,565.71
nx_exchange_b0,setup_slack_ns,0.009988
nx_exchange_b0,synth_cells,10459
nx_exchange_b0,timed_endpoints,30070
nx_exchange_b0,wire_length_um,372249
nx_exchange_b1,bench_barrier_latency_cycles,8
nx_exchange_b1,bench_record_latency_cycles,11
nx_exchange_b1,bench_sustained_permille,776
nx_exchange_b1,bench_window_end_ns,7573
nx_exchange_b1,bench_window_start_ns,5795
nx_exchange_b1,cell_area_um2,3746.75
nx_exchange_b1,core_area_um2,160316
nx_exchange_b1,die_area_um2,160324
nx_exchange_b1,eco_disturbance,0
nx_exchange_b1,eco_nets_rerouted,28
nx_exchange_b1,excepted_endpoints,12
nx_exchange_b1,exceptions,6
nx_exchange_b1,hold_slack_ns,0.006208
nx_exchange_b1,max_delays_ns,0.889
nx_exchange_b1,period_ns,0.889
nx_exchange_b1,power_mw,565.791
nx_exchange_b1,setup_slack_ns,0.010095
nx_exchange_b1,synth_cells,10530
nx_exchange_b1,timed_endpoints,30088
nx_exchange_b1,wire_length_um,372803
nx_exchange_c0,bench_barrier_latency_cycles,8
nx_exchange_c0,bench_record_latency_cycles,11
nx_exchange_c0,bench_sustained_permille,776
nx_exchange_c0,bench_window_end_ns,7573
nx_exchange_c0,bench_window_start_ns,5795
nx_exchange_c0,cell_area_um2,3341.69
nx_exchange_c0,core_area_um2,160316
nx_exchange_c0,die_area_um2,160324
nx_exchange_c0,excepted_endpoints,10
nx_exchange_c0,exceptions,6
nx_exchange_c0,hold_slack_ns,0.002954
nx_exchange_c0,max_delays_ns,0.889
nx_exchange_c0,period_ns,0.889
nx_exchange_c0,power_mw,366.397
nx_exchange_c0,setup_slack_ns,0.015683
nx_exchange_c0,synth_cells,10505
nx_exchange_c0,timed_endpoints,30089
nx_exchange_c0,wire_length_um,367730
nx_slice,bench_barrier_latency_cycles,8
nx_slice,bench_record_latency_cycles,11
nx_slice,bench_sustained_permille,778
nx_slice,bench_window_end_ns,7573
nx_slice,bench_window_start_ns,5795
nx_slice,cell_area_um2,2807.25
nx_slice,core_area_um2,16558.4
nx_slice,die_area_um2,16558.4
nx_slice,excepted_endpoints,0
nx_slice,exceptions,2
nx_slice,hold_slack_ns,0.010202
nx_slice,period_ns,0.889
nx_slice,power_mw,68.9898
nx_slice,setup_slack_ns,0.081421
nx_slice,slice_aspect_error_um,0
nx_slice,synth_cells,14096
nx_slice,timed_endpoints,18712
nx_slice,wire_length_um,247453
nx_slice_b0,bench_barrier_latency_cycles,8
nx_slice_b0,bench_record_latency_cycles,11
nx_slice_b0,bench_sustained_permille,776
nx_slice_b0,bench_window_end_ns,7573
nx_slice_b0,bench_window_start_ns,5795
nx_slice_b0,cell_area_um2,2844.56
nx_slice_b0,core_area_um2,16558.4
nx_slice_b0,die_area_um2,16558.4
nx_slice_b0,eco_cells_removed,0
nx_slice_b0,eco_cells_resized,736
nx_slice_b0,eco_disturbance,381
nx_slice_b0,excepted_endpoints,0
nx_slice_b0,exceptions,2
nx_slice_b0,hold_slack_ns,0.010202
nx_slice_b0,period_ns,0.889
nx_slice_b0,power_mw,69.1475
nx_slice_b0,setup_slack_ns,0.018729
nx_slice_b0,slice_aspect_error_um,0
nx_slice_b0,synth_cells,14296
nx_slice_b0,timed_endpoints,18752
nx_slice_b0,wire_length_um,248841
nx_slice_c0,bench_barrier_latency_cycles,8
nx_slice_c0,bench_record_latency_cycles,11
nx_slice_c0,bench_sustained_permille,776
nx_slice_c0,bench_window_end_ns,7573
nx_slice_c0,bench_window_start_ns,5795
nx_slice_c0,cell_area_um2,2804.62
nx_slice_c0,core_area_um2,16558.4
nx_slice_c0,die_area_um2,16558.4
nx_slice_c0,excepted_endpoints,0
nx_slice_c0,exceptions,2
nx_slice_c0,hold_slack_ns,0.010021
nx_slice_c0,period_ns,0.889
nx_slice_c0,power_mw,44.2909
nx_slice_c0,setup_slack_ns,0.100885
nx_slice_c0,slice_aspect_error_um,0
nx_slice_c0,synth_cells,13987
nx_slice_c0,timed_endpoints,18836
nx_slice_c0,wire_length_um,249547
