# Purslane-URE partition (ure_partition), one per descriptor stream, placed four times
kind = "block"
kit = "asap7"

# planned size ceiling: twice the partition estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail at 1.25 times the load is 2.4% at the load, shared as 1.8% top and 0.6% partition
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock as seen at the partition clock pin
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# shift phase as seen at the partition clock pin
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: the SRAM band and channels, and rows that hold the
# routed cells, tree and hold buffers included, at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16800
