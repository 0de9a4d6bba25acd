# Purslane-URE top level (ure_top): slice banks, crossbar, AHB-Lite, test clocking, four partitions
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 17,000 cells of the top's own logic
cells = 34000

[limits]
# 3% per rail at 1.25 times the load is 2.4% at the load, shared as 1.8% top and 0.6% partition
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_phase0"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_phase1"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_phase2"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_phase3"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# descriptor links, south edge; the classifier abuts
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# verdict links, south edge
[[timing.port]]
name = "verdict*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite on the fabric clock, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan data against its own shift phase, west edge
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# whole-block throughput of the sustained workload, slices in different banks
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.995

# longest uncontended verdict round trip seen in the workload
[[goal]]
figure = "bench_round_trip_cycles"
max = 15

# outline at RTL freeze: 2.4:1, south the long edge, about 498 x 208 um at
# most, from a partition at 54% utilization above the 25 um south strip
[[goal]]
figure = "die_area_um2"
max = 103500
