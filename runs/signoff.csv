name,figure,value
veleta,bench_after_held_rows_per_cycle,8
veleta,bench_bytes_per_cycle,32
veleta,bench_lane_long_string_bytes_per_cycle,23.832
veleta,bench_latency_cycles,13
veleta,bench_lookups_per_cycle,2.781
veleta,bench_moving_stream_rows_per_cycle,1.946
veleta,bench_one_bank_rows_per_cycle,8
veleta,bench_one_value_rows_per_cycle,2.007
veleta,bench_random_banks_lookups_per_cycle,0.981
veleta,bench_random_banks_rows_per_cycle,1.907
veleta,bench_random_parity_rows_per_cycle,5.265
veleta,bench_rows_per_cycle,5.66
veleta,bench_xbar_codes_per_cycle,4
veleta,cell_area_um2,12425.5
veleta,core_area_um2,98241.7
veleta,die_area_um2,100993
veleta,excepted_endpoints,16
veleta,exceptions,8
veleta,hold_slack_ns,0.005008
veleta,max_delays_ns,0.943
veleta,period_ns,0.943
veleta,power_mw,277.793
veleta,setup_slack_ns,-0.213283
veleta,synth_cells,59622
veleta,timed_endpoints,61224
veleta,wire_length_um,1.20686e+06
veleta_lane,bench_after_held_rows_per_cycle,8
veleta_lane,bench_bytes_per_cycle,32
veleta_lane,bench_lane_long_string_bytes_per_cycle,23.832
veleta_lane,bench_latency_cycles,13
veleta_lane,bench_lookups_per_cycle,2.781
veleta_lane,bench_moving_stream_rows_per_cycle,1.946
veleta_lane,bench_one_bank_rows_per_cycle,8
veleta_lane,bench_one_value_rows_per_cycle,2.007
veleta_lane,bench_random_banks_lookups_per_cycle,0.981
veleta_lane,bench_random_banks_rows_per_cycle,1.907
veleta_lane,bench_random_parity_rows_per_cycle,5.265
veleta_lane,bench_rows_per_cycle,5.66
veleta_lane,bench_xbar_codes_per_cycle,4
veleta_lane,cell_area_um2,5604.97
veleta_lane,core_area_um2,10104.8
veleta_lane,die_area_um2,10993.1
veleta_lane,excepted_endpoints,0
veleta_lane,exceptions,4
veleta_lane,hold_slack_ns,0.007183
veleta_lane,period_ns,0.943
veleta_lane,power_mw,46.362
veleta_lane,setup_slack_ns,0.002253
veleta_lane,synth_cells,28695
veleta_lane,timed_endpoints,29676
veleta_lane,wire_length_um,285785
veleta_lane_b0,bench_after_held_rows_per_cycle,8
veleta_lane_b0,bench_bytes_per_cycle,32
veleta_lane_b0,bench_lane_long_string_bytes_per_cycle,23.832
veleta_lane_b0,bench_latency_cycles,13
veleta_lane_b0,bench_lookups_per_cycle,2.781
veleta_lane_b0,bench_one_bank_rows_per_cycle,8
veleta_lane_b0,bench_rows_per_cycle,5.66
veleta_lane_b0,cell_area_um2,5604.97
veleta_lane_b0,core_area_um2,10104.8
veleta_lane_b0,die_area_um2,10993.1
veleta_lane_b0,excepted_endpoints,0
veleta_lane_b0,exceptions,4
veleta_lane_b0,hold_slack_ns,0.007183
veleta_lane_b0,period_ns,0.943
veleta_lane_b0,power_mw,46.3639
veleta_lane_b0,setup_slack_ns,0.002474
veleta_lane_b0,synth_cells,28529
veleta_lane_b0,timed_endpoints,29676
veleta_lane_b0,wire_length_um,286069
