name,figure,value
ure_partition,bench_descriptors_per_cycle,2
ure_partition,bench_round_trip_cycles,13
ure_partition,bench_two_streams_rate_0,0.5
ure_partition,bench_two_streams_rate_1,0.5
ure_partition,bench_two_streams_round_trip_cycles,21
ure_partition,bench_workload_end_ns,4337
ure_partition,bench_workload_start_ns,561
ure_partition,cell_area_um2,4464.89
ure_partition,core_area_um2,8400.62
ure_partition,die_area_um2,16595.7
ure_partition,excepted_endpoints,0
ure_partition,exceptions,3
ure_partition,hold_slack_ns,0.003726
ure_partition,period_ns,0.943
ure_partition,power_mw,27.42
ure_partition,setup_slack_ns,0.079628
ure_partition,synth_cells,22098
ure_partition,timed_endpoints,41282
ure_partition,wire_length_um,297393
ure_top,bench_descriptors_per_cycle,2
ure_top,bench_round_trip_cycles,13
ure_top,bench_two_streams_rate_0,0.5
ure_top,bench_two_streams_rate_1,0.5
ure_top,bench_two_streams_round_trip_cycles,21
ure_top,bench_workload_end_ns,4337
ure_top,bench_workload_start_ns,561
ure_top,cell_area_um2,4348.37
ure_top,core_area_um2,100526
ure_top,die_area_um2,100526
ure_top,excepted_endpoints,744
ure_top,exceptions,17
ure_top,hold_slack_ns,0.004705
ure_top,max_delays_ns,12.943
ure_top,period_ns,0.943
ure_top,power_mw,139.224
ure_top,setup_slack_ns,0.027389
ure_top,synth_cells,21078
ure_top,timed_endpoints,31408
ure_top,wire_length_um,594631
ure_top_eco_ahb_ready,bench_descriptors_per_cycle,2
ure_top_eco_ahb_ready,bench_round_trip_cycles,13
ure_top_eco_ahb_ready,bench_workload_end_ns,4337
ure_top_eco_ahb_ready,bench_workload_start_ns,561
ure_top_eco_ahb_ready,cell_area_um2,2802.44
ure_top_eco_ahb_ready,core_area_um2,95549.3
ure_top_eco_ahb_ready,die_area_um2,95549.3
ure_top_eco_ahb_ready,excepted_endpoints,766
ure_top_eco_ahb_ready,exceptions,17
ure_top_eco_ahb_ready,hold_slack_ns,0.007876
ure_top_eco_ahb_ready,max_delays_ns,12.943
ure_top_eco_ahb_ready,period_ns,0.943
ure_top_eco_ahb_ready,power_mw,135.863
ure_top_eco_ahb_ready,setup_slack_ns,0.022915
ure_top_eco_ahb_ready,synth_cells,11986
ure_top_eco_ahb_ready,timed_endpoints,22099
ure_top_eco_ahb_ready,wire_length_um,489887
