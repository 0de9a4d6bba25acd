name,figure,value
ure_partition,bench_descriptors_per_cycle,2
ure_partition,bench_round_trip_cycles,13
ure_partition,bench_workload_end_ns,4337
ure_partition,bench_workload_start_ns,561
ure_partition,cell_area_um2,4804.93
ure_partition,core_area_um2,8859.01
ure_partition,die_area_um2,16775
ure_partition,excepted_endpoints,0
ure_partition,exceptions,3
ure_partition,hold_slack_ns,0.007468
ure_partition,period_ns,0.943
ure_partition,power_mw,27.5208
ure_partition,setup_slack_ns,0.076128
ure_partition,synth_cells,22171
ure_partition,timed_endpoints,41270
ure_partition,wire_length_um,273026
ure_top,bench_descriptors_per_cycle,2
ure_top,bench_round_trip_cycles,13
ure_top,bench_workload_end_ns,4337
ure_top,bench_workload_start_ns,561
ure_top,cell_area_um2,2834.7
ure_top,core_area_um2,103465
ure_top,die_area_um2,103465
ure_top,excepted_endpoints,596
ure_top,exceptions,17
ure_top,hold_slack_ns,0.005606
ure_top,max_delays_ns,12.943
ure_top,period_ns,0.943
ure_top,power_mw,136.08
ure_top,setup_slack_ns,0.03524
ure_top,synth_cells,12136
ure_top,timed_endpoints,22084
ure_top,wire_length_um,451043
ure_top_eco_fabric_reset,bench_descriptors_per_cycle,2
ure_top_eco_fabric_reset,bench_round_trip_cycles,13
ure_top_eco_fabric_reset,bench_workload_end_ns,4337
ure_top_eco_fabric_reset,bench_workload_start_ns,561
ure_top_eco_fabric_reset,cell_area_um2,2847.82
ure_top_eco_fabric_reset,core_area_um2,103465
ure_top_eco_fabric_reset,die_area_um2,103465
ure_top_eco_fabric_reset,excepted_endpoints,612
ure_top_eco_fabric_reset,exceptions,17
ure_top_eco_fabric_reset,hold_slack_ns,0.005606
ure_top_eco_fabric_reset,max_delays_ns,12.943
ure_top_eco_fabric_reset,period_ns,0.943
ure_top_eco_fabric_reset,power_mw,136.091
ure_top_eco_fabric_reset,setup_slack_ns,0.034951
ure_top_eco_fabric_reset,synth_cells,12137
ure_top_eco_fabric_reset,timed_endpoints,22111
ure_top_eco_fabric_reset,wire_length_um,456584
