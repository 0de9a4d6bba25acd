include = "signoff/ure_top.limits.toml"
design = "designs/ure_top.json"

# The top is built from release 1.4's sources, the released RTL and bench
# with the patches of eco/ applied by make credits-sources. Its layout checks
# run on 21,000 cells and four partitions' GDS.
patience = 2

# The top's build folder, which a copy of the layout can replace with -D
[vars]
top_build = "build/ure_top"

[files]
synth = "$top_build/synth/ure_top.v"
def = "$top_build/results/6_final.def"
gds = "$top_build/results/6_final.gds"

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

# The routed partition: its views as the top's flow copied them, and its own
# GDS, which its whole sign-off run judged
[[macro]]
name = "ure_partition"
lef = "$top_build/abstract/ure_partition.lef"
lib = { slow = "$top_build/abstract/ure_partition_slow.lib", typical = "$top_build/abstract/ure_partition_typical.lib", fast = "$top_build/abstract/ure_partition_fast.lib" }
gds = "build/ure_partition/results/6_final.gds"

# The committed partition views, on which CI synthesizes the top and runs its
# early check. Each is the built view with the writer's header line replaced
# (make partition-views-plain), and make views refreshes them from a build.
[[rebuilt]]
committed = "views/ure_partition.lef"
built = "build/ure_partition/views_plain/ure_partition.lef"

[[rebuilt]]
committed = "views/ure_partition_*.lib"
built = "build/ure_partition/views_plain/ure_partition_*.lib"

[[rebuilt]]
committed = "views/clock_latency_*.txt"
built = "build/ure_partition/views_plain/clock_latency_*.txt"

# The committed top views for chip integration, written with the top's final
# database (make top-views) and refreshed by make views-top
[[rebuilt]]
committed = "views/ure_top/ure_top.lef"
built = "$top_build/views/ure_top.lef"

[[rebuilt]]
committed = "views/ure_top/ure_top_*.lib"
built = "$top_build/views/ure_top_*.lib"

[[rebuilt]]
committed = "views/ure_top/clock_latency_*.txt"
built = "$top_build/views/clock_latency_*.txt"

# Activity of the sustained minimum-size run at full rate, over the window
# in which the bench measures its rate. Each SRAM of the slice banks is
# counted at 5 mW, its Liberty's 3.0 mW of access energy and 2.0 mW added
# here; each partition counts at its own run's power, its SRAMs alike.
# Bump footprints on the M9 straps, three feed points along each strap under
# a 16 um bump on the 50 um grid, VDD and VSS alternating (written by the
# floorplan's bump step into build/ure_top/results/power_sources.toml)
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 2.0
sources.VDD = [
  ["M9", 27.000, 20.000], ["M9", 27.000, 25.000], ["M9", 27.000, 30.000], ["M9", 17.000, 20.000],
  ["M9", 17.000, 25.000], ["M9", 17.000, 30.000], ["M9", 27.000, 120.000], ["M9", 27.000, 125.000],
  ["M9", 27.000, 130.000], ["M9", 17.000, 120.000], ["M9", 17.000, 125.000], ["M9", 17.000, 130.000],
  ["M9", 77.000, 70.000], ["M9", 77.000, 75.000], ["M9", 77.000, 80.000], ["M9", 67.000, 70.000],
  ["M9", 67.000, 75.000], ["M9", 67.000, 80.000], ["M9", 77.000, 170.000], ["M9", 77.000, 175.000],
  ["M9", 77.000, 180.000], ["M9", 67.000, 170.000], ["M9", 67.000, 175.000], ["M9", 67.000, 180.000],
  ["M9", 127.000, 20.000], ["M9", 127.000, 25.000], ["M9", 127.000, 30.000], ["M9", 117.000, 20.000],
  ["M9", 117.000, 25.000], ["M9", 117.000, 30.000], ["M9", 127.000, 120.000], ["M9", 127.000, 125.000],
  ["M9", 127.000, 130.000], ["M9", 117.000, 120.000], ["M9", 117.000, 125.000], ["M9", 117.000, 130.000],
  ["M9", 177.000, 70.000], ["M9", 177.000, 75.000], ["M9", 177.000, 80.000], ["M9", 167.000, 70.000],
  ["M9", 167.000, 75.000], ["M9", 167.000, 80.000], ["M9", 177.000, 170.000], ["M9", 177.000, 175.000],
  ["M9", 177.000, 180.000], ["M9", 167.000, 170.000], ["M9", 167.000, 175.000], ["M9", 167.000, 180.000],
  ["M9", 227.000, 20.000], ["M9", 227.000, 25.000], ["M9", 227.000, 30.000], ["M9", 217.000, 20.000],
  ["M9", 217.000, 25.000], ["M9", 217.000, 30.000], ["M9", 227.000, 120.000], ["M9", 227.000, 125.000],
  ["M9", 227.000, 130.000], ["M9", 217.000, 120.000], ["M9", 217.000, 125.000], ["M9", 217.000, 130.000],
  ["M9", 277.000, 70.000], ["M9", 277.000, 75.000], ["M9", 277.000, 80.000], ["M9", 267.000, 70.000],
  ["M9", 267.000, 75.000], ["M9", 267.000, 80.000], ["M9", 277.000, 170.000], ["M9", 277.000, 175.000],
  ["M9", 277.000, 180.000], ["M9", 267.000, 170.000], ["M9", 267.000, 175.000], ["M9", 267.000, 180.000],
  ["M9", 327.000, 20.000], ["M9", 327.000, 25.000], ["M9", 327.000, 30.000], ["M9", 317.000, 20.000],
  ["M9", 317.000, 25.000], ["M9", 317.000, 30.000], ["M9", 327.000, 120.000], ["M9", 327.000, 125.000],
  ["M9", 327.000, 130.000], ["M9", 317.000, 120.000], ["M9", 317.000, 125.000], ["M9", 317.000, 130.000],
  ["M9", 377.000, 70.000], ["M9", 377.000, 75.000], ["M9", 377.000, 80.000], ["M9", 367.000, 70.000],
  ["M9", 367.000, 75.000], ["M9", 367.000, 80.000], ["M9", 377.000, 170.000], ["M9", 377.000, 175.000],
  ["M9", 377.000, 180.000], ["M9", 367.000, 170.000], ["M9", 367.000, 175.000], ["M9", 367.000, 180.000],
  ["M9", 427.000, 20.000], ["M9", 427.000, 25.000], ["M9", 427.000, 30.000], ["M9", 417.000, 20.000],
  ["M9", 417.000, 25.000], ["M9", 417.000, 30.000], ["M9", 427.000, 120.000], ["M9", 427.000, 125.000],
  ["M9", 427.000, 130.000], ["M9", 417.000, 120.000], ["M9", 417.000, 125.000], ["M9", 417.000, 130.000],
  ["M9", 477.000, 70.000], ["M9", 477.000, 75.000], ["M9", 477.000, 80.000], ["M9", 467.000, 70.000],
  ["M9", 467.000, 75.000], ["M9", 467.000, 80.000], ["M9", 477.000, 170.000], ["M9", 477.000, 175.000],
  ["M9", 477.000, 180.000], ["M9", 467.000, 170.000], ["M9", 467.000, 175.000], ["M9", 467.000, 180.000],
]
sources.VSS = [
  ["M9", 32.000, 70.000], ["M9", 32.000, 75.000], ["M9", 32.000, 80.000], ["M9", 22.000, 70.000],
  ["M9", 22.000, 75.000], ["M9", 22.000, 80.000], ["M9", 32.000, 170.000], ["M9", 32.000, 175.000],
  ["M9", 32.000, 180.000], ["M9", 22.000, 170.000], ["M9", 22.000, 175.000], ["M9", 22.000, 180.000],
  ["M9", 82.000, 20.000], ["M9", 82.000, 25.000], ["M9", 82.000, 30.000], ["M9", 72.000, 20.000],
  ["M9", 72.000, 25.000], ["M9", 72.000, 30.000], ["M9", 82.000, 120.000], ["M9", 82.000, 125.000],
  ["M9", 82.000, 130.000], ["M9", 72.000, 120.000], ["M9", 72.000, 125.000], ["M9", 72.000, 130.000],
  ["M9", 132.000, 70.000], ["M9", 132.000, 75.000], ["M9", 132.000, 80.000], ["M9", 122.000, 70.000],
  ["M9", 122.000, 75.000], ["M9", 122.000, 80.000], ["M9", 132.000, 170.000], ["M9", 132.000, 175.000],
  ["M9", 132.000, 180.000], ["M9", 122.000, 170.000], ["M9", 122.000, 175.000], ["M9", 122.000, 180.000],
  ["M9", 182.000, 20.000], ["M9", 182.000, 25.000], ["M9", 182.000, 30.000], ["M9", 172.000, 20.000],
  ["M9", 172.000, 25.000], ["M9", 172.000, 30.000], ["M9", 182.000, 120.000], ["M9", 182.000, 125.000],
  ["M9", 182.000, 130.000], ["M9", 172.000, 120.000], ["M9", 172.000, 125.000], ["M9", 172.000, 130.000],
  ["M9", 232.000, 70.000], ["M9", 232.000, 75.000], ["M9", 232.000, 80.000], ["M9", 222.000, 70.000],
  ["M9", 222.000, 75.000], ["M9", 222.000, 80.000], ["M9", 232.000, 170.000], ["M9", 232.000, 175.000],
  ["M9", 232.000, 180.000], ["M9", 222.000, 170.000], ["M9", 222.000, 175.000], ["M9", 222.000, 180.000],
  ["M9", 282.000, 20.000], ["M9", 282.000, 25.000], ["M9", 282.000, 30.000], ["M9", 272.000, 20.000],
  ["M9", 272.000, 25.000], ["M9", 272.000, 30.000], ["M9", 282.000, 120.000], ["M9", 282.000, 125.000],
  ["M9", 282.000, 130.000], ["M9", 272.000, 120.000], ["M9", 272.000, 125.000], ["M9", 272.000, 130.000],
  ["M9", 332.000, 70.000], ["M9", 332.000, 75.000], ["M9", 332.000, 80.000], ["M9", 322.000, 70.000],
  ["M9", 322.000, 75.000], ["M9", 322.000, 80.000], ["M9", 332.000, 170.000], ["M9", 332.000, 175.000],
  ["M9", 332.000, 180.000], ["M9", 322.000, 170.000], ["M9", 322.000, 175.000], ["M9", 322.000, 180.000],
  ["M9", 382.000, 20.000], ["M9", 382.000, 25.000], ["M9", 382.000, 30.000], ["M9", 372.000, 20.000],
  ["M9", 372.000, 25.000], ["M9", 372.000, 30.000], ["M9", 382.000, 120.000], ["M9", 382.000, 125.000],
  ["M9", 382.000, 130.000], ["M9", 372.000, 120.000], ["M9", 372.000, 125.000], ["M9", 372.000, 130.000],
  ["M9", 432.000, 70.000], ["M9", 432.000, 75.000], ["M9", 432.000, 80.000], ["M9", 422.000, 70.000],
  ["M9", 422.000, 75.000], ["M9", 422.000, 80.000], ["M9", 432.000, 170.000], ["M9", 432.000, 175.000],
  ["M9", 432.000, 180.000], ["M9", 422.000, 170.000], ["M9", 422.000, 175.000], ["M9", 422.000, 180.000],
  ["M9", 482.000, 20.000], ["M9", 482.000, 25.000], ["M9", 482.000, 30.000], ["M9", 472.000, 20.000],
  ["M9", 472.000, 25.000], ["M9", 472.000, 30.000], ["M9", 482.000, 120.000], ["M9", 482.000, 125.000],
  ["M9", 482.000, 130.000], ["M9", 472.000, 120.000], ["M9", 472.000, 125.000], ["M9", 472.000, 130.000],
]

# Scan ports are idle in functional mode and only bounded there; the tester
# uses them in shift and capture, with the locked 5 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The bus reset has the AHB-Lite budget against fabric_clk, as the other bus
# inputs, and in shift and capture the tester drives it as a data pin
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "fabric_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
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

# The core reset pin is asserted without a clock and released through a
# two-stage synchronizer in each domain that it reaches. The fabric reset pin
# is an AHB-Lite input of fabric_clk, which the constraints time.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ahb_slave.u_core_reset_sync.stage1"]
reason = "core reset pin, released through the core domain's synchronizer and seen by the AHB-Lite slave through its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_request", "u_maintenance.busy", "init_done"]
reason = "request and busy handshake of the AHB-Lite slave and the maintenance controller, and the core's initialization flag"

# The flush after a fabric reset: the slave's flush into the core domain and
# the controller's acknowledge back, each through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_flush", "u_maintenance.flush_ack"]
reason = "flush handshake that ends the settling after a fabric reset; the flush synchronizer matches the request synchronizer in depth and clock"

# Scan ends that meet a functional clock
# The top's eight chains are stitched by location towards their scan_out pins
# on the west edge, so each ends on a register of the AHB-Lite slave: in this
# layout three on the snapshot's tag, one on the snapshot, two on the index
# field and two on the access address (build/ure_top/results/top_scan_chains.txt).
[[crossing]]
scheme = "other"
from = ["u_ahb_slave.snapshot_tag", "u_ahb_slave.snapshot", "u_ahb_slave.core_index", "u_ahb_slave.access_address"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain ends on a slave register, and scan_out is idle in functional mode and bounded against core_clk only"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data reaches only the scan input of a partition flop, which scan_en held low keeps on D in functional mode"

# Held data beside the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_kind", "u_ahb_slave.core_level", "u_ahb_slave.core_stream", "u_ahb_slave.core_index", "u_ahb_slave.core_threshold"]
reason = "operation fields held by the slave while it requests; the controller takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_maintenance.result"]
reason = "result held by the controller while busy; the slave reads it only after its synchronized busy falls"

# The slave decodes a transfer from htrans[1] alone: NONSEQ and SEQ are both
# answered as transfers, IDLE and BUSY with OKAY and no wait state
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the interface document answers IDLE and BUSY alike, and NONSEQ and SEQ alike, so only htrans[1] is read"

# A slave that is settled as soon as its reset ends and requests without
# the flush. The fault patches the slave reset change of eco/ahb_ready/, so
# the sources are made again. The fabric reset run's sweep catches it at the
# slow core periods.
[[fault]]
patch = "tests/cases/ready_settle_at_once.patch"
build = "make credits-sources"
fails = "bench:run/test=fabric_reset"

# A slave whose pin clears the ready register instead of setting it, so that
# ahb_hreadyout is low in reset. The bus protocol check of every run that
# drives the AHB-Lite port catches it.
[[fault]]
patch = "tests/cases/ahb_ready_low_in_reset.patch"
build = "make credits-sources"
fails = "bench:run/test=ahb"

# The outline of the Purslane-URE specification (Floorplan): the partition
# of release 1.2 under a 30 um strip, which the request queues' wiring needs,
# at the 2.4:1 aspect. The limits file keeps the ceiling of 103,500 um2.
[[goal]]
figure = "die_area_um2"
max = 100600
