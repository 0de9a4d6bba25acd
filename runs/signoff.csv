name,figure,value
ure_partition,bench_descriptors_per_cycle,2
ure_partition,bench_round_trip_cycles,13
ure_partition,cell_area_um2,4785.01
ure_partition,core_area_um2,8610.86
ure_partition,die_area_um2,16526.9
ure_partition,excepted_endpoints,0
ure_partition,exceptions,3
ure_partition,hold_slack_ns,0.007642
ure_partition,period_ns,0.943
ure_partition,power_mw,17.8134
ure_partition,setup_slack_ns,0.07407
ure_partition,synth_cells,22171
ure_partition,timed_endpoints,41270
ure_partition,wire_length_um,256169
