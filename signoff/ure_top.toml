include = "signoff/ure_top.limits.toml"
design = "designs/ure_top.json"

[files]
synth = "build/ure_top/synth/ure_top.v"
def = "build/ure_top/results/6_final.def"
gds = "build/ure_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ure_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ure_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ure_top_capture.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ure_partition"
lef = "build/ure_top/abstract/ure_partition.lef"
lib = { slow = "build/ure_top/abstract/ure_partition_slow.lib", typical = "build/ure_top/abstract/ure_partition_typical.lib", fast = "build/ure_top/abstract/ure_partition_fast.lib" }

# Scan ports are idle in functional mode and only bounded there; the tester
# uses them in shift and capture, with the locked 5 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Functional ports in shift and capture are driven and strobed by the tester
# like the scan ports, 5 ns from phase 0
[[timing.port]]
name = "desc*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "verdict*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
