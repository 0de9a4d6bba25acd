Runs
====

Each row is one run of the flow that decided something. Placed rows give
the flow's own estimates at the slow corner with ideal clocks, the
functional SDC, 5% OCV and the setup uncertainty, so their hold is the
placed estimate and they have no overflow or DRC figure. The signed row
gives the whole sign-off run's figures: worst setup at the slow corner and
worst hold at the fast one over every mode, detailed-route violations in
the overflow column and DRC markers outside the stock rules. Cells exclude
taps and end caps, except in the signed row, where they are sign-off's
placed cells with fill and hold buffers; from p9 on, the signed rows give the
routed standard cells without taps, fill and decap (``make vt-share``). Rows
p7 and t6 give the flow's final timing. Row p8 gives its whole sign-off run,
which passed every check but the record, which had no row for its new
figures yet. Row t7 gives its whole sign-off run, which failed the slew of
20 scan-enable pins and two configuration items (``top_margin.rst``).
Row e1 gives the whole sign-off run of release 1.1, in which the fabric
reset ECO on t8 gave SIGNOFF PASS, 33 checks (``eco_fabric_reset.rst``).
Rows p9 and t8 were made again in the release run, from a clean clone of
commit e64f3c9 with an empty build folder on a newly set-up machine, which
gave the same figures in every record. ``make signoff`` there gave SIGNOFF
PASS at the release bars, 30 checks for p9 and 32 for t8, and the project's
checks passed (``release.rst``). Rows p12 and t10 are release 1.2, whose release run is in
``release.rst``. Row r1 is the ECO of release 1.3 on t10, with the sign-off
command's setup and hold from its recording run. Its rows in
``signoff.csv`` were written by two recording runs of the ECO's
configuration on r1 (placement, size, routing, slack, exceptions,
constrained and bench, then design, bench and power). Its power row is
composed as for t10: the recording run gave 26.2582 mW for the top's own
cells, and four times p12's 27.4013 mW makes 135.863 mW. The records beside this file give the cause and the fix.
``signoff.csv`` holds the figures that the sign-off command's record check
compares. Its rows were written by ``signoff run ... --record`` on runs p12
and t10, each with every check but coverage, mutants, the gate-level bench
and faults (and DRC at the top); before that on p9 and t7 (earlier on p5
and t5). The top counts each partition at the power of the partition's own
whole run once that run has passed, and p12's recording run was not whole,
so the top's recording run gave 26.258 mW without them. Its row holds that
figure plus four times p12's 27.4013 mW, 135.863 mW, which is how the top's
power is composed (in release 1.1, 136.091 mW = 26.008 mW + 4 x 27.5208 mW).
The release run's top counted the partitions and gave 135.86 mW, and its
record check passed. Run p6 is a whole run of the
partition on p5's layout after the top's RTL changed, since the partition's
bench is the top's; it passed with the same figures. Rows p13 and t12 are
release 1.4, laid out from its sources, with the flow's final timing; their
rows in ``signoff.csv`` were written by recording runs with every check but
coverage, mutants, the gate-level bench and faults (and DRC at the top).
Rows t12a to t12g are placements of the 1.4 top judged at global route; their
overflow column gives the share of the die over the router's capacity, and
their WNS and hold are those after the global route's repair.

===== ============= ============================== ========= ================== ========= ======= ===== ====== =================== ==========================
run   level         change                         stage     WNS                TNS       hold    ovfl  DRC    cells               outline (um)
===== ============= ============================== ========= ================== ========= ======= ===== ====== =================== ==========================
p1    partition     WINDOW 8, first flow           placed    +117.2 ps          0         +25.3   \-    \-     18,502              80.03 x 167.13
p2    partition     WINDOW 10                      placed    +101.2 ps          0         +24.4   \-    \-     21,391              80.03 x 180.90
p3    partition     WINDOW 12                      placed    +95.4 ps           0         +24.0   \-    \-     24,135              80.03 x 193.86
p4    partition     12.5 um SRAM channels          placed    +113.1 ps          0         +23.2   \-    \-     24,073              91.91 x 179.82
p5    partition     tree, routing, sign-off        signed    +74.1 ps           0         +7.6    0     0      30,362              91.91 x 179.82
t1    top           first flow, partition p1       placed    -23.8 ps           -56.5 ps  \-      \-    \-     15,088              453.60 x 189.00
t2    top           partition p4, chains return    placed    -807.2 ps (fabric) -1.0 ns   \-      \-    \-     15,211              491.83 x 204.93
t3    top           AHB fence, idle scan budget    placed    -7.8 ps            -7.8 ps   \-      \-    \-     15,385              491.83 x 204.93
t4    top           trees, routing, sign-off       signed    -79.6 ps           -335 ps   met     0     \-     15,385 (placed)     491.83 x 204.93
p6    partition     sign-off on the frozen RTL     signed    +74.1 ps           0         +7.6    0     0      30,360              91.91 x 179.82
t5    top           frozen RTL, ECO, sign-off      signed    +1.2 ps            0         +5.4    0     0      23,232              491.83 x 204.93
p7    partition     SRAMs turned, RVT hold cells   routed    +83.3 ps           0         +8.3    0     \-     \-                  91.91 x 179.82
p8    partition     outline for 54% routed         routed    +78.1 ps           0         +8.2    0     0      \-                  91.91 x 182.52
t6    top           partition p8, ECO at 20 ps     routed    +12.5 ps           0         +5.6    0     \-     \-                  498.31 x 207.63
p9    partition     BUFx12f at each SRAM clock     signed    +76.1 ps           0         +7.5    0     0      30,493              91.91 x 182.52
t7    top           partition p9, sign-off         routed    +35.2 ps           0         +5.6    0     0      22,581              498.31 x 207.63
t8    top           scan-enable slew, release      signed    +35.2 ps           0         +5.6    0     0      22,581              498.31 x 207.63
e1    top           fabric reset ECO on t8         signed    +35.0 ps           0         +5.6    0     0      22,689              498.31 x 207.63
p10   partition     leaf order, no hold margin     routed    +47.9 ps           0         +8.8    0     \-     \-                  91.91 x 182.52
p11   partition     no padding on global routes    routed    +50.9 ps           0         +2.1    0     \-     \-                  91.91 x 182.52
p12   partition     outline at 54%, leaf swaps     signed    +62.9 ps           0         +3.6    0     0      25,514              95.15 x 174.42
t9    top           fresh top on p12, 1.1 sources  routed    -15.9 ps           -15.9 ps  +6.4    0     \-     \-                  478.87 x 199.53
t10   top           ECO strips its own cells       signed    +22.9 ps           0         +7.9    0     0      22,292              478.87 x 199.53
t11   top           wider swaps, late leaves first routed    -20.0 ps           -138.1 ps +5.4    0     \-     \-                  478.87 x 199.53
r1    top           slave reset ECO on t10         routed    +22.9 ps           0         +7.9    0     \-     22,339              478.87 x 199.53
p13   partition     12 credits, hold ECO stage     routed    +66.6 ps           0         +2.6    0     \-     26,186              95.15 x 174.42
t12a  top           12-entry queues, 25 um strip   global    +15.3 ps (placed)  0         \-      2.8%  \-     24,436 (placed)     478.87 x 199.53
t12d  top           placement density 0.40         global    \-                 \-        \-      4.1%  \-     \-                  478.87 x 199.53
t12e  top           density 0.45, padding          global    \-                 \-        \-      4.2%  \-     \-                  478.87 x 199.53
t12f  top           queues fenced above the strip  global    \-                 \-        \-      \-    \-     \-                  478.87 x 199.53
t12g  top           queues fenced along the strip  global    \-                 \-        \-      19.5% \-     \-                  478.87 x 199.53
t12b  top           28 um strip                    global    -7.7 ps            \-        +0.7    1.6%  \-     \-                  486.00 x 202.50
t12c  top           30 um strip                    global    -11.5 ps           \-        -0.1    0.8%  \-     \-                  491.18 x 204.66
t12   top           30 um strip, release 1.4       routed    +22.1 ps           0         +6.5    0     \-     24,645 (placed)     491.18 x 204.66
===== ============= ============================== ========= ================== ========= ======= ===== ====== =================== ==========================

Records:

- ``window.rst``: the window size (p1 to p3).
- ``partition_outline.rst``: the partition's width and the die (p3, p4).
- ``top_placement.rst``: the top's first placements (t1 to t3).
- ``partition_back_end.rst``: the partition's tree, routing and sign-off (p5).
- ``top_back_end.rst``: the top's trees, routing and sign-off (t4).
- ``top_closure.rst``: the frozen RTL, the top's ECO, sign-off and the
  project's checks of the whole hierarchy (t5).
- ``partition_closure.rst``: the SRAM clock pins, the outline for 54%
  routed utilization, the hold buffers' flavour and the SRAMs' functional
  load (p7 to p9).
- ``top_margin.rst``: the top's setup margin and the flat timing of the
  whole hierarchy (t6, t7).
- ``release.rst``: the release run of ``make signoff`` on commit e64f3c9,
  its times and what it showed (p9, t8).
- ``eco_fabric_reset.rst``: the fabric reset ECO of release 1.1 on the
  released top, its goals and the cases that failed on 1.0 (e1).
- ``area_recovery.rst``: hold buffers on the scan links, the chains ordered
  by clock leaf, the repair margins and the outline at 54% of release 1.2
  (p10 to p12, t9 to t11).
- ``eco_ahb_ready.rst``: the slave reset ECO of release 1.3 on t10, its
  goals, and the before-and-after table against t10 (r1).
- ``slice_credits.rst``: the slice request credits and the bus reset
  budget of release 1.4, the strip raised for the request queues, and the
  partition's hold ECO stage (p13, t12a to t12g, t12).

Pictures: ``ure_partition_placed.png`` (p13), ``ure_partition_routed.png``
(p13, signal wiring without fill and supplies), ``ure_top_placed.png`` (t12),
``ure_top_routed.png`` (t12) and ``ure_top_eco_routed.png`` (r1), drawn
from the DEF by ``make partition-check``, ``make partition-picture``,
``make top``, ``make top-picture`` and, at release 1.3's commit,
``make eco-top-picture``. The pictures of earlier runs are kept at their
releases' commits.
