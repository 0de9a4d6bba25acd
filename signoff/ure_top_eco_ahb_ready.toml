include = "signoff/ure_top.limits.toml"
design = "designs/ure_top_eco_ahb_ready.json"

# Release 1.3: the slave reset ECO on release 1.2's routed top (run t10).
# make ready-sources applies eco/fabric_reset/*.patch and then
# eco/ahb_ready/*.patch to a copy of the released sources, and
# make eco-top-final builds the layout below from t10's database.
patience = 2

# The ECO's build folder, which a trial layout can replace with -D
[vars]
eco_build = "build/ure_top_eco"

[files]
synth = "$eco_build/synth/ure_top.v"
def = "$eco_build/results/6_final.def"
gds = "$eco_build/results/6_final.gds"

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
lef = "build/ure_top/abstract/ure_partition.lef"
lib = { slow = "build/ure_top/abstract/ure_partition_slow.lib", typical = "build/ure_top/abstract/ure_partition_typical.lib", fast = "build/ure_top/abstract/ure_partition_fast.lib" }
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

# The committed views of the ECO's top for chip integration, written with
# its final database (make eco-top-views) and refreshed by make views-top-eco
[[rebuilt]]
committed = "views/ure_top_eco/ure_top.lef"
built = "$eco_build/views/ure_top.lef"

[[rebuilt]]
committed = "views/ure_top_eco/ure_top_*.lib"
built = "$eco_build/views/ure_top_*.lib"

[[rebuilt]]
committed = "views/ure_top_eco/clock_latency_*.txt"
built = "$eco_build/views/clock_latency_*.txt"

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

# Both reset pins are asserted without a clock and released through a
# two-stage synchronizer in each domain that they reach
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ahb_slave.u_core_reset_sync.stage1"]
reason = "core reset pin, released through the core domain's synchronizer and seen by the AHB-Lite slave through its own"

# The fabric reset pin is the bus reset, released just after a fabric_clk
# edge. It sets the slave's reset flag and its ready and response registers
# at once, and the flag holds the slave's registers in reset for one edge
# past the pin. The release reaches the three registers under the 943 ps
# bound on the reset pins, which their recovery checks time.
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_slave.reset_hold", "u_ahb_slave.ready", "u_ahb_slave.hresp"]
reason = "asynchronous set and clear of the slave's reset flag and port registers by the bus reset, released just after a fabric_clk edge and timed by their recovery checks; a release seen an edge early only ends the slave's reset an edge early while the master, reset by the same pin, still drives IDLE"

# The maintenance handshake: request from the fabric, busy and initialization
# done from the core, each through a two-stage synchronizer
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
# layout two on the threshold field, one on the index field, one on the
# snapshot that the slave returns on a read, two on the staged threshold and
# two on the access address (build/ure_top/results/top_scan_chains.txt).
[[crossing]]
scheme = "other"
from = ["u_ahb_slave.core_threshold", "u_ahb_slave.core_index", "u_ahb_slave.snapshot", "u_ahb_slave.staged_threshold", "u_ahb_slave.access_address"]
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
# the flush. The fault patches the slave reset change, whose settling block
# the 1.1 case no longer applies to, so the sources are made again. The
# fabric reset run's sweep catches it at the slow core periods.
[[fault]]
patch = "tests/cases/ready_settle_at_once.patch"
build = "make ready-sources"
fails = "bench:run/test=fabric_reset"

# A slave whose pin clears the ready register instead of setting it, so that
# ahb_hreadyout is low in reset. The bus protocol check of every run that
# drives the AHB-Lite port catches it.
[[fault]]
patch = "tests/cases/ahb_ready_low_in_reset.patch"
build = "make ready-sources"
fails = "bench:run/test=ahb"

# Release 1.2's outline, which the ECO keeps. The limits file keeps the
# ceiling of 103,500 um2.
[[goal]]
figure = "die_area_um2"
max = 95600

# The layout against release 1.2's top (run t10 as make rebuilds it)
# Only the ECO's own cells may differ, as make eco-top-final lists them in
# build/ure_top_eco/reports/eco_changes.rpt.
[frozen]
start = "build/ure_top/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_13046_", "_13048_", "_20538_", "_20539_", "_20540_", "_20541_", "_20542_", "_20543_", "_20544_",
  "_20545_", "_20550_", "_20551_", "_20553_", "_20554_", "_20555_", "_20556_", "_20557_", "_20558_",
  "_20559_", "_20560_", "_20561_", "_20562_", "_20563_", "_20564_", "_20565_", "_20566_", "_20567_",
  "_20568_", "_20569_", "_20571_", "_20572_", "_20747_", "_21843_", "_21889_", "_21890_", "_21902_",
  "_21903_", "_21904_", "_21905_", "_21906_", "_21907_", "_21908_", "_21909_", "_21910_", "_21911_",
  "_21912_", "_21913_", "_21914_", "load_slew12658", "load_slew12975", "load_slew12979",
  "load_slew13007", "load_slew13008", "load_slew13164", "load_slew13193", "load_slew13197",
  "load_slew13225", "load_slew13226", "load_slew8839", "load_slew8843", "load_slew8984",
  "load_slew8985", "output399", "rebuffer3313", "rebuffer3978", "rebuffer3982", "rebuffer6123",
  "rebuffer6124", "rebuffer6174", "rebuffer6175", "rebuffer900", "remap4973",
  "u_ahb_slave.cut_pending$_DFFE_PN0P_", "u_ahb_slave.hresp$_DFFE_PP_", "u_ahb_slave.ready$_DFFE_PP_",
  "u_ahb_slave.reset_hold$_DFF_PP1_", "u_ahb_slave.u_reset_sync.stage1$_DFF_PN0_",
  "u_ahb_slave.u_reset_sync.stage1$_DFF_PN0__10", "u_ahb_slave.u_reset_sync.stage2$_DFF_PN0_",
  "u_ahb_slave.u_reset_sync.stage2$_DFF_PN0__12", "wire13602", "wire13606", "wire13626"]
reason = "the ECO's own changes: the slave's reset flag joins the clock tree as a sink under its new name (the synchronizer's second stage renamed), the ready and response registers become flops with an asynchronous set or clear behind scan multiplexers and move within the slave's fence because the wider flop reaches past its edge at their origin, and the released cells that the change left without loads are removed (the synchronizer's first stage, cut_pending, the gate in front of ahb_hreadyout, their fan-in and the buffers and hold cells on the nets that went with them), as make eco-top-final lists them in build/ure_top_eco/reports/eco_changes.rpt"

# Targets of the ECO, derived in the record of the ECO (runs/eco_ahb_ready.rst)
# from the reviewed change before its sign-off run
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1500
