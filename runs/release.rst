Release run
===========

Release 1.0 is commit e64f3c9. That commit was cloned into an empty folder
on a newly set-up machine whose build folder was empty and whose layout
tool had no cached results, and ``make signoff`` was run there, followed by
``make handoff handoff-check``. The sign-off command was version 1.6d. The
layout tool ran at 8 threads. CI's landing run (``.ci/run``, 12 threads)
ran on the same machine during the first 22 minutes.

Steps and times
---------------

The times come from the clean clone's logs and the files each step wrote.

===================================================== ====================================================== ==========
step                                                  result                                                 time
===================================================== ====================================================== ==========
partition synthesis, layout to GDS, views             layout of p9, every record figure equal                3.2 min
``signoff run signoff/ure_partition.toml --release``  SIGNOFF PASS, 30 passed                                43.1 min
top synthesis and layout to GDS                       layout of t8, every report figure equal                16.0 min
``signoff run signoff/ure_top.toml --release``        SIGNOFF PASS, 32 passed                                60.8 min
``make -j 3 checks``                                  every check passes                                     37.8 min
whole ``make signoff``                                exit status 0                                          161.1 min
``make handoff handoff-check``                        every view read back, PASS                             1.6 min
===================================================== ====================================================== ==========

The partition's run reported frozen, antenna, rebuilt and levels as not
applicable, and the top's frozen and antenna. The whole ``make signoff``
took 161.1 minutes of wall time (919 minutes of processor time).

What it showed
--------------

- The layouts are those of p9 and t8. Every figure of the partition's
  record row equals p9's (placed cells 30,493, cell area 4,804.9 um2, wire
  273,026 um, power 27.52 mW), and every figure of the top's report equals
  t8's: setup +35.2 ps (SS) and +283.2 ps (FF), hold +17.2 ps (SS) and
  +5.6 ps (FF), IR drop 1.005%, power 136.08 mW, 22,581 placed cells.
- At the partition this version of the sign-off command reads the fast
  corner's setup slack 124.7 ps lower than the earlier version did on the
  same layout: +197.4 ps in func (was +322.1 ps) and +1754.4 ps in shift and
  capture (was +1879.1 ps). The worst fast-corner path is now
  ``u_slice_link.slreq_slot[1]`` to the output port ``slreq_slot[1]``. The
  slow corner (+76.1 ps func, +1662.2 ps shift and capture) and every hold
  figure are unchanged.
- The partition's mutants check drew 32 mutants in its main draw. It caught
  28 of the 30 that it counts (26 by a failing run, 2 by a hung run), and
  #2 and #24 survived. It proved #25 (``u_commit.prep_live`` inverted)
  equivalent and set #29 (``u_memory.session_enable`` stuck at 1 during
  initialization) aside. In control it caught 18 of 20, with #95 and #109
  surviving. The top caught 28 of 30 (#9 and #29 survived) and 20 of 20 in
  control. These are the survivors listed in the README.
- The project's checks gave the figures of the earlier runs on p9 and t8,
  each equal to the last digit: flat timing func setup +30.3 ps (slow) and
  +275.7 ps (fast), hold +17.7 and +5.5 ps; shift and capture setup
  +1536.7 ps (slow) and +1926.5 ps (fast), hold at least +5.5 ps; core skew
  63.1 ps (slow) and 47.4 ps (fast); phases within 129.7 ps of their
  offsets; shift IR drop at 1.25 times the load 0.154% (partition) and
  0.392% VDD, 0.493% VSS (top); hold buffers 7.41% of the partition's cell
  area and 5.65% of the top's, all RVT; SLVT 4.87% and 4.41%; partition
  utilization 54.65%; scan shift through 8 and 40 chains with none failed,
  and no phase crossing or lockup latch on the 40 chains that the stitching
  check traced.
- ``make handoff handoff-check`` read back the top's LEF and Liberty at all
  three corners in the timing harness and both GDS files, with the figures
  given in the README's hand-off table.
- After the release, ``make -j 2 scan-en-window`` (6.7 minutes) timed the
  ``scan_en`` window on this build, which no earlier check timed. It
  passed: at both corners ``scan_en`` may change from 490.2 ps before to
  901.1 ps after phase 3's edge at the registers. The protocol's 2.5 ns
  window to phase 0 is therefore usable only for its first 900 ps, and the
  documents now say so (the shift and capture guide gives the table).
- The release run's scan shift simulation read the top's placed layout,
  as the simulation did then. It now reads the routed layout, and a run of
  its own on this build (``scripts/scan_shift_sim.sh`` for the partition,
  then the block, 3.5 and 7.1 minutes at 4 threads) passed all 8 partition
  chains and all 40 block chains, with the phases in order.
- ``make -j 3 checks`` at commit c6d1184, with the ``scan_en`` window and
  the routed scan shift simulation in it, was run again on this build
  beside a CI run and passed every check in 37.0 minutes, with the same
  figures.
- The bench runs include the slow-core fabric reset case, which was added
  after p9 and t8 were signed off, and both bench checks passed with it.

Release 1.1 run
===============

Release 1.1 is commit 7dd690c. ``make signoff`` was started in a clean
clone of commit a9e0b71 with an empty build folder, with the layout tool at
8 threads. While the partition's sign-off ran, the clone was fast-forwarded
to commit 82c03bf, whose changes against a9e0b71 are documents, the ECO's
record figures in ``runs/signoff.csv`` and a picture target. Beside the
partition's run, under ``make -j 2``, the layout flow's floorplan of the
released top started before its synthesis stage had written its database,
and ``make signoff`` stopped there once the partition's run had ended. Commit
7dd690c builds the released top and the ECO as one job each. The clone was
fast-forwarded to it, and the steps that remained were run in the same
clone and build folder: ``make eco-build``, the ECO's sign-off run,
``make -j 3 eco-checks`` and ``make handoff handoff-check``. The sign-off
command was version 1.6d.

===================================================== ====================================================== ==========
step                                                  result                                                 time
===================================================== ====================================================== ==========
partition synthesis, layout to GDS, views             layout of p9                                           2.3 min
``signoff run signoff/ure_partition.toml --release``  SIGNOFF PASS, 30 passed, record within 2%              42.9 min
released top to GDS, ECO to GDS, ECO views            layouts of t8 and e1, views equal to the committed     22.5 min
``signoff run signoff/ure_top_eco_fabric_reset.toml   SIGNOFF PASS, 33 passed, record within 2%              71.5 min
--release``
``make -j 3 eco-checks``                              every check passes                                     31.7 min
``make handoff handoff-check``                        every view read back, 579 pins as in 1.0, PASS         1.9 min
===================================================== ====================================================== ==========

The partition's run reported frozen, antenna, rebuilt and levels as not
applicable, and the ECO's run antenna, since the kit has no antenna rules.
The ECO's run judged the layout against the released top's (frozen: 197
cells added, 89 removed, 2 resized, none moved, 874 nets rerouted), the
final netlist against the synthesized patched RTL and the patched RTL, the
patched bench on both netlists from random starts, the committed views of
the ECO's top, and the planted slave that settles without the flush, which
the fabric_reset run caught. Its figures: setup +34.95 ps (SS) and +282.9 ps
(FF), hold +17.2 ps (SS) and +5.6 ps (FF) in every mode, shift and capture
setup +1527.2 ps (SS) and +1918.4 ps (FF), IR drop 1.005%, power 136.09 mW,
22,689 placed cells, mutants 28 of 30 and 19 of 20 in control.

Release 1.2 run
===============

Release 1.2 is commit a5dd188. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` ran there once, without a stop,
from 04:02 to 06:38 UTC: the partition to GDS and its views, the
partition's sign-off beside the top's layout from the 1.1 sources, the
top's sign-off, ``make -j 3 checks`` and ``make handoff handoff-check``.
The sign-off command was version 1.6d and the layout tool ran at 8
threads. From 05:59 a CI run of commit 0790449 (comment and documents
only against a5dd188) ran beside the project's checks: 16 passed in
37.1 minutes.

===================================================== ====================================================== ==========
step                                                  result                                                 time
===================================================== ====================================================== ==========
partition synthesis, layout to GDS, views             layout of p12, every figure equal                      3.2 min
``signoff run signoff/ure_partition.toml --release``  SIGNOFF PASS, 30 passed, record within 2%              38.6 min
top synthesis from the 1.1 sources, layout to GDS     layout of t10, every figure equal (beside the above)   16.9 min
``signoff run signoff/ure_top.toml --release``        SIGNOFF PASS, 32 passed, record within 2%              74.9 min
``make -j 3 checks``                                  every check passes                                     37.5 min
``make handoff handoff-check``                        every view read back, 579 pins as in 1.0, PASS         1.7 min
whole ``make signoff``                                exit status 0                                          155.9 min
===================================================== ====================================================== ==========

The partition's run reported frozen, antenna, rebuilt and levels as not
applicable, and the top's frozen and antenna, since nothing is frozen and
the kit has no antenna rules. The top's run counted each partition at the
power of the partition's whole run and passed its levels check on the
partition's GDS. Its figures: setup +22.9 ps (SS) and +285.1 ps (FF), hold
+14.2 ps (SS) and +7.9 ps (FF) in every mode, shift and capture setup
+1551.1 ps (SS) and +1945.5 ps (FF), IR drop 1.085%, power 135.86 mW,
22,292 placed cells, mutants 28 of 30 and 19 of 20 in control, and the
planted slave that settles without the flush caught by the fabric reset
run. The partition's: setup +62.9 ps (SS) and +190.9 ps (FF), hold
+12.6 ps (SS) and +3.6 ps (FF), IR drop 0.231%, power 27.40 mW, 25,514
placed cells, mutants 28 of 30 and 18 of 20 in control, both planted
counter faults caught. The layouts were those of the recording runs in
every figure, and the project's checks gave the figures of
``area_recovery.rst``.

Release 1.3 run
===============

Release 1.3 was first cut at commit d2ff32d. It was cloned into an empty
folder with an empty build folder, and ``make signoff`` was run there once,
without interruption, with sign-off command 1.6d and the layout tool at 8
threads. Nothing else ran on the machine but the record of the new bench
on the 1.2 sources in the first 10 minutes.

===================================================== ====================================================== ==========
step                                                  result                                                 time
===================================================== ====================================================== ==========
partition synthesis, layout to GDS, views             layout of p12                                          2.5 min
``signoff run signoff/ure_partition.toml --release``  SIGNOFF PASS, 29 passed                                21.1 min
release 1.2's top to GDS, beside the partition's run  layout of t10                                          8.0 min
ECO to GDS and its views                              layout of r1                                           7.1 min
``signoff run signoff/ure_top_eco_ahb_ready.toml``    SIGNOFF FAIL, 31 passed, failed faults                 78.0 min
``--release``
whole ``make signoff``                                exit status 2, stopped after the ECO's run             100.7 min
===================================================== ====================================================== ==========

Both runs reported lock as not applicable, because the clone lay outside
the folder with which the lock check compares the project, and
``signoff lock`` in the working tree at that commit gave LOCK PASS. The
partition's run also reported frozen, antenna, rebuilt and levels, and the
ECO's antenna, as not applicable. The DEF of each level equalled the
working build's byte for byte (p12, t10 and r1).

The ECO's faults check failed on the settle-at-once fault of release 1.1:
its case patches the settling block of ``eco/fabric_reset/rtl.patch``, and
the 1.3 patch, which changes that block again, then no longer applies, so
the faulty copy did not build. Every other check passed, the record check
included (19 figures within 2%). The case ``ready_settle_at_once.patch``
now plants the same fault in the 1.3 patch, and the fabric_reset run
catches it (commit 79340a9).

In the same clone, at commit 79340a9 and on the same build, the ECO's
configuration was then run whole once more at the release bars, from
18:39 to 19:58 (78 minutes): SIGNOFF PASS, 32 passed, with lock and antenna
not applicable. Its planted faults both failed the bench
(the ready held low in reset on the protocol check of every run, the
settle-at-once slave on the fabric_reset run at 3.2 ns), and the record
check passed. ``make eco-checks`` and ``make handoff handoff-check`` of
that ``make signoff`` did not run in the clone, because the run had
stopped. They ran in the working build, whose DEF of every level equals
the clone's: every project check passed (scan shift of 48 chains, capture
of the three multiplexed flops, flat timing in every mode at both corners,
skew, phases, the ``scan_en`` window, shift IR, SLVT shares), and the
hand-off wrote and read back 1.3's views in 1.0 minute (579 signal pins,
GDS with four partitions, worst slow-corner port setup +40.9 ps and hold
+41.7 ps). One uninterrupted ``make signoff`` of 79340a9 from a clean clone
was not run, since it needs about 135 minutes on this machine.
