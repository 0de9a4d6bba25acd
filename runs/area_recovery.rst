Area and power recovery
=======================

Release 1.1 carried 5,862 hold buffers in each partition (run p9) and 2,221
in the top (run e1), against an estimate of about 113,000 cells for a block
that had reached 145,000. Runs p10 to p12 and t9 to t11 took most of them out
and re-derived the outline from the smaller partition. Release 1.2 is p12
and t10.

Hold buffers are counted by ``make partition-final`` and ``make top-final``
(``flow/scripts/hold_classes.tcl``, ``reports/hold_classes.rpt``) in three
classes: a scan link runs from a scan flop's QN, or a partition's scan_out,
to scan inputs only; a scan port path starts at a scan_in port or ends at a
scan_out port; every other hold buffer is functional. The 1.1 figures below
were counted the same way on the 1.1 databases.

The finding
-----------

The chains were stitched by location after the first global placement,
before the tree existed. In p9, 5,556 of the partition's 6,520 shift links
carried a hold buffer. Links sampled at the fast corner from p9's extracted
layout (functional constraints, 8 ps of hold uncertainty) show why:

============================================== ========== ========== ====== ===== ===== ========= =========
link (launch, then capture)                    launch     capture    CLK to hold  CRPR  hold cell slack
                                               clock (ps) clock (ps) QN     (ps)  (ps)  (ps)      (ps)
============================================== ========== ========== ====== ===== ===== ========= =========
g_entry[0].session_base[96] to g_entry[7]      152.0      179.9      29.8   6.4   11.0  HB1, 15.9 +14.3
g_entry[10].descriptor[55] to g_entry[8]       155.9      181.3      28.9   6.1   11.2  HB1, 15.0 +15.6
g_entry[7].session_base[4] to g_entry[0]       153.9      178.7      31.9   6.2   11.0  HB1, 16.5 +20.3
advanced_count[31] to u_commit.prep_flow[31]   165.2      185.2      30.8   6.7   11.3  none      +7.5
============================================== ========== ========== ====== ===== ===== ========= =========

Neighbours by location are the same bit of different window entries, each
behind its own entry's clock gate, so the capture flop's clock arrived 20 to
28 ps after the launch flop's. CLK to QN and the SI hold are those of the
kit's fast Liberty, and the credit for clock reconvergence pessimism shows
that the flow's repair removes it as sign-off does. The links without a cell
met hold by under 8 ps, which the 8 ps repair margin of 1.1 would have
padded: p9's tree step found 4,371 endpoints under that margin.

The three causes named in the plan were measured at the tree of the new
partition (``reports/link_hold_tree_*.rpt``), before any repair:

=========================================== =============== ===========
fast corner, 8 ps uncertainty, no margin    location order  leaf order
=========================================== =============== ===========
links failing hold                          1,499 of 6,520  105
worst link slack                            -26.0 ps        -28.7 ps
failing links within one leaf               0               0
=========================================== =============== ===========

The leaves' mean arrivals at the fast corner span 148.9 to 167.4 ps. A link
inside one leaf never failed, so the cells came from the order and from the
margin, not from the kit or from the tree.

What was changed
----------------

- ``flow/scripts/scan_reorder.tcl`` runs in each level's tree hook, before
  any repair. Each chain keeps its flops, its ports and its last flop, and
  visits its flops leaf by leaf: the leaves in the order in which the
  location stitch reached them, the flops of a leaf in their location order.
  Neighbouring leaves swap where that takes a step under the budget and adds
  at most 10 um of wire.
- Repair keeps no margin beyond the constraints' 8 ps of hold uncertainty at
  either level. On the global routes the margin is -0.1 ps, because with 0
  the router's repair padded 916 endpoints that met hold (p10, 798 buffers).
  No endpoint was given a margin of its own, since none was measured to need
  one. The partition's worst hold at the fast corner reads +3.7 ps in the
  flow's own extracted timing, +3.6 ps at sign-off (p12) and +3.6 ps in the
  flat timing of the whole hierarchy (``make flat-timing``), so the 4 to
  6 ps by which flat hold once read worse than the block's own no longer
  shows, and no endpoint misses hold in any of them.
- The top's ECO may take out the faster delay cells that its own earlier
  round put in place of hold cells (``flow/scripts/top_eco_find.tcl``),
  which gave t10 its last 19 ps of setup.
- The outline is derived from the routed growth of p11 by the floorplan
  equation (``flow/scripts/outline.tcl``). The two pin channels share what
  the SRAMs leave of the width (``flow/scripts/macros.tcl``).

Links that must keep a delay cell
---------------------------------

A link inside one leaf keeps 0.95 times CLK to QN, less the SI hold and the
8 ps, which the kit's fast Liberty puts at 10.0 ps for SLVT, 12.6 ps for LVT
and 19.4 ps for RVT flops. A step between leaves also pays the capture
leaf's lag and 5% of each clock path below the point where the two part.
``scan_reorder.tcl`` prices every step this way from the built tree:

========= ==================== ================ =============================
level     steps between leaves over 12.6 ps     failing before repair
========= ==================== ================ =============================
partition 1,145                158 (42 to 433)  105
top       1,244                265 (100 to 487) 23 (functional constraints)
========= ==================== ================ =============================

The range is that of the RVT and SLVT budgets. The model over-counts,
because the derate term takes the whole path below the parting point at
5% each way where the flow's reconvergence credit is finer. At the top it
also counts the steps between the fabric and core domains, which the
functional constraints do not time, and the shift sessions add their own
(below). Each failing link took three to four delay cells on average.

Runs
----

=== ================================================ ======= ================ ========= ===========
run change                                           stage   setup (slow)     hold      hold cells
=== ================================================ ======= ================ ========= ===========
p10 leaf order, margin 0 at the tree and routes      routed  +47.9 ps         +8.8 ps   886 / 451
p11 as p10, route margin -0.1 ps                     routed  +50.9 ps         +2.1 ps   327 / 212
p12 new outline, leaf swaps                          routed  +47.5 ps         +3.7 ps   405 / 297
t9  fresh top on p12 from the 1.1 sources            routed  -15.9 ps         +6.4 ps   \-
t10 ECO strips its own delay cells                   routed  +3.0 ps          +6.4 ps   297 / 1,106
t11 40 um swaps, late leaves to chain heads          routed  -20.0 ps         +5.4 ps   291 / 1,041
=== ================================================ ======= ================ ========= ===========

Hold cells are scan link / functional, from the flow's extracted final
timing. p10 kept the router's padding on the global routes. p11 dropped it
and showed the growth through tree and repair to be 7.4% of the scan
netlist (4,477.6 um2 against 4,169.3 um2 without taps), which sized p12's
rows. p12 was rebuilt by ``make`` with every figure equal.

t9 missed setup by 15.9 ps at the slow corner on
``u_part0/slreq_slice[1]`` into ``u_bank3.sram_address[6]``. The path
crossed two hold cells of 79 ps together, which the hold sessions had put in
for a lookup register that is clocked 51 ps ahead of the address register
(an ICG branch against a deeper leaf). The ECO's first round took one out
and put a faster cell in place of the other, but later rounds did not count
that cell as a hold cell. t10 lets them, which took it out (hold stays at
+20.7 ps there) and left +3.0 ps.

t11 tried to cut the top's remaining link cells: wider swaps and moving late
leaves to the chain heads, beside the west edge. It left the nine worst
links, which enter the AHB-Lite slave's late field registers from an
earlier leaf, as they were, and its changed cells missed setup on 11
endpoints. It was dropped. A top with delay cells alone for hold, in place
of RVT buffers, was stopped at the tree: its count was the same.

Before and after
----------------

Figures of p9 and e1 are those of release 1.1's release run, and figures
of p12 and t10 those of release 1.2's release run (``release.rst``) and of
``make -j 3 checks`` on the same layouts.
Setup and hold are the sign-off run's worst slack per mode and corner,
shift power and its IR drop those of ``make ir-shift`` (at 1.25 times the
load), and the functional IR drop that of sign-off at the workload's power.

Partition:

======================================= ==================== =====================
figure                                  1.1 (p9)             1.2 (p12)
======================================= ==================== =====================
hold buffers, scan link                 5,556                405
hold buffers, scan port                 9                    8
hold buffers, functional                297                  297
placed cells                            30,493               25,514
cell area                               4,804.9 um2          4,491.6 um2
utilization of the rows                 54.65%               53.87%
outline                                 91.908 x 182.520 um  95.148 x 174.420 um
die area                                16,775 um2           16,596 um2
func setup / hold, slow                 +76.1 ps / +9.6 ps   +62.9 ps / +12.6 ps
func setup / hold, fast                 +197.4 ps / +7.5 ps  +190.9 ps / +3.6 ps
shift setup / hold, slow                +1662.2 ps / +9.6 ps +1642.6 ps / +12.6 ps
shift setup / hold, fast                +1754.4 ps / +7.5 ps +1747.9 ps / +3.6 ps
capture setup / hold, slow              +1662.2 ps / +9.6 ps +1642.6 ps / +12.6 ps
capture setup / hold, fast              +1754.4 ps / +7.5 ps +1747.9 ps / +3.6 ps
TNS, every mode and corner              0                    0
wire length                             273,026 um           306,262 um
global-route overflow, last iteration   2 tracks             13 tracks
detailed-route violations               0                    0
power, workload window                  27.52 mW             27.40 mW
of it in cells, SRAMs aside             7.29 mW              7.17 mW
leakage                                 0.570 mW             0.570 mW
shift power (load, cells)               3.973 mW, 3.173 mW   4.020 mW, 3.220 mW
IR drop, shift (1.25 x load, VDD / VSS) 0.154% / 0.154%      0.168% / 0.183%
IR drop, functional                     0.296%               0.231%
======================================= ==================== =====================

Top:

======================================= ===================== =====================
figure                                  1.1 (e1)              1.2 (t10)
======================================= ===================== =====================
hold buffers, scan link                 1,204                 297
hold buffers, scan port                 124                   160
hold buffers, functional                893                   1,106
placed cells                            22,689                22,292
cell area                               2,847.8 um2           2,798.0 um2
outline                                 498.312 x 207.630 um  478.872 x 199.530 um
die area                                103,465 um2           95,549 um2
func setup / hold, slow                 +35.0 ps / +17.2 ps   +22.9 ps / +14.2 ps
func setup / hold, fast                 +282.9 ps / +5.6 ps   +285.1 ps / +7.9 ps
shift setup / hold, slow                +1527.2 ps / +17.2 ps +1551.1 ps / +14.2 ps
shift setup / hold, fast                +1918.4 ps / +5.6 ps  +1945.5 ps / +7.9 ps
capture setup / hold, slow              +1527.2 ps / +17.2 ps +1551.1 ps / +14.2 ps
capture setup / hold, fast              +1918.4 ps / +5.6 ps  +1945.5 ps / +7.9 ps
TNS, every mode and corner              0                     0
wire length                             456,584 um            485,223 um
global-route overflow, last iteration   23 tracks (t8)        35 tracks
detailed-route violations               0                     0
power, workload window                  136.09 mW             135.86 mW
of it in cells, SRAMs aside             6.03 mW               6.28 mW
leakage                                 0.555 mW              0.552 mW
shift power (load, cells)               23.832 mW, 7.140 mW   24.652 mW, 7.772 mW
IR drop, shift (1.25 x load, VDD / VSS) 0.408% / 0.519%       0.501% / 0.467%
IR drop, functional                     1.005%                1.085%
======================================= ===================== =====================

The whole hierarchy, from ``make -j 3 checks`` (1.1 on e1's hierarchy):

======================================== ======================= =======================
figure                                   1.1                     1.2
======================================== ======================= =======================
flat func setup / hold, slow             +29.1 ps / +17.7 ps     +7.6 ps / +12.3 ps
flat func setup / hold, fast             +275.6 ps / +5.6 ps     +274.6 ps / +3.6 ps
flat shift and capture setup, slow, fast +1536.3 / +1926.4 ps    +1550.0 / +1946.7 ps
core skew, slow and fast                 62.7 / 47.2 ps          77.4 / 48.3 ps
phases, worst distance from offset       126.0 ps                93.3 ps
``scan_en`` window after phase 3, slow   893.2 ps                1002.8 ps
hold buffers in cell area, partition     7.41%                   1.01%
hold buffers in cell area, top           5.60%                   4.28%
SLVT share, partition and top            4.87% and 4.39%         5.88% and 3.52%
======================================== ======================= =======================

Four figures got worse, each within its limit. The flat functional setup
at the slow corner fell to +7.6 ps on ``u_ahb_slave.snapshot[116]`` into
``u_verdict_link2.pin_data[6]``, a path of the fabric-to-core bound whose
capture register now carries hold cells (see the functional hold cells
below). The core skew at the slow corner rose to 77.4 ps, between
``u_verdict_link3.partition_ready`` in the south strip and a register inside
``u_part1``, since the smaller partition's tree and the top's tree were both
built again. The sign-off setup slack of the partition fell from +76.1 to
+62.9 ps at the slow corner, and its fast hold slack from +7.5 to +3.6 ps,
which is the 8 ps margin no longer kept. The top's functional IR drop rose
from 1.005% to 1.085% (limit 1.8%), worst inside ``u_part1``'s footprint:
the same 108 feed points of the bump array now serve a die 7.7% smaller
with the same partition current, and the partitions' straps are shorter
but no wider.

Over the whole block, four partitions and the top, the placed cells fall
from 144,661 to 124,348 (14%), the standard-cell area from 22,067 to
20,765 um2 (6%) and the die from 103,465 to 95,549 um2 (7.7%). Power falls
little, since the SRAMs take 20 of the partition's 27.4 mW and the hold
cells were the smallest delay cells: 0.12 mW a partition in the workload
window, and leakage not at all. The chains ordered by leaf are longer
wires, so the partition's wire grew 12% and shift power rose 1% to 9%.
The global routes of both levels end their iterations with a few tracks
over on edges that still have free tracks, and detailed routing leaves no
violation. The top's e1 reused t8's routes, so its overflow is t8's.

What is open
------------

- The top's scan-link hold cells fell by 75.3% (1,204 to 297), short of the
  80% goal. Nine links into the slave's field registers, whose gated branch
  is clocked about 50 ps after the slave's other leaves, fail by 25 to 49 ps
  before repair. The shift sessions add link cells where a chain meets the
  test-phase clock muxes.
- The top's functional hold cells rose from 893 to 1,106.
  Most are on the AHB-Lite write data into the slave's field registers:
  in 1.1 that wire ran through about 20 repair buffers, which held the data
  long enough, and the fresh layout reaches the registers directly, so hold
  cells take their place. The field registers' branch is about 57 ps behind
  the mean arrival from which the port budgets count.
- The top's setup slack at the slow corner is +22.9 ps (sign-off, t10; the flow's own extraction read +3.0 ps), against
  +34.95 ps in 1.1, on the paths from the partitions' slice requests into
  the slice banks' address registers across a spine that narrowed from
  51.7 to 19.3 um.
