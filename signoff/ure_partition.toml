include = "signoff/ure_partition.limits.toml"
design = "designs/ure_partition.json"

[files]
synth = "build/ure_partition/synth/ure_partition.v"
def = "build/ure_partition/results/6_final.def"
gds = "build/ure_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ure_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ure_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ure_partition_capture.sdc"]

[[macro]]
name = "fakeram_256x128"

# Activity of the sustained minimum-size run at full rate, over the window
# in which the bench measures its rate. Each SRAM is counted at 5 mW, the
# figure for one accessed every cycle: its Liberty gives 3.0 mW of access
# energy on the clock pin, and 2.0 mW more is added here.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 2.0

# Port budgets of the partition, from the top's register-to-register paths
# (derivation in the mode SDC files). In shift and capture the top and the
# partition can be 7.5 ns apart in phase, so the setup budgets move out by
# that much and the hold budgets stay those of partition 0.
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

[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "desc_ready"
modes = ["shift", "capture"]
output_ns = [0.0, 8.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.015, 0.3]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "verdict_*"
modes = ["shift", "capture"]
input_ns = [0.015, 7.8]
output_ns = [0.0, 8.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "slreq_*"
modes = ["func"]
input_ns = [0.015, 0.3]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "slreq_*"
modes = ["shift", "capture"]
input_ns = [0.015, 7.8]
output_ns = [0.0, 8.14]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.015, 7.8]
output_ns = [0.0, 7.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Counter faults that only the bench's own runs reach. The saturation run
# needs the project's SRAM model, which preloads counts near the top, so it
# is not among the twelve runs that this configuration names. Each patch
# goes on the released RTL, and the release 1.4 sources are made again.
[[fault]]
patch = "tests/cases/counter_saturation.patch"
build = "make credits-sources"
command = "build/eco_slice_credits/src/tests/run_bench.sh test=saturation"
says = "saturation: forwarded"

[[fault]]
patch = "tests/cases/counter_write_register.patch"
build = "make credits-sources"
command = "build/eco_slice_credits/src/tests/run_bench.sh test=same_index"
says = "write_register, 10 cycles apart"

# Release 1.2's outline: the width that gives the smallest die, with rows
# for the routed cells at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16600
