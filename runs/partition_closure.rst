Partition closure
=================

Runs p7 to p9 take the frozen RTL's partition (p6) through four fixes: the
SRAM clock pins, the outline for 54% routed utilization, the flavour of the
hold buffers and the functional load of the SRAMs. Each run is ``make
partition partition-final partition-views`` at 8 threads (about 15 minutes
on a shared machine).

SRAM clock pins
---------------

In p6 each SRAM's clock pin lay at the macro's north end, 85 um from the top
row, and its buffer stood in that row. The router did not keep the
double-width rule on the wire, so the pin saw about 100 ps of slew. The four
SRAMs are now turned R180 and MX, which keeps their pin edges facing the
pin channels and brings the clock, enable and address pins to the south end,
2 um above the rows. The clock buffer stands in the top row under the pin,
and the extra 20 ps of hold uncertainty that the long wire needed at the
SRAM inputs is gone. A BUFx4f (p7, p8) still gave 77.7 ps at the slow
corner, so p9 drives the pin from a BUFx12f.

The figures below come from a timing session on each run's routed database
in functional mode, with each corner in a session of its own.

======================================= ================= ================= =================
figure                                  p6                p8 (BUFx4f)       p9 (BUFx12f)
======================================= ================= ================= =================
SRAM clock-pin slew, fast               95.0 to 101.4 ps  34.6 to 35.0 ps   17.6 to 19.2 ps
SRAM clock-pin slew, typical            \-                49.1 to 49.5 ps   22.6 to 24.1 ps
SRAM clock-pin slew, slow               107.1 to 113.7 ps 77.1 to 77.8 ps   32.4 to 33.9 ps
worst register clock-pin slew, slow     \-                47.5 ps           47.1 ps
worst SRAM input hold slack, fast       10.7 ps           27.1 ps           37.3 ps
======================================= ================= ================= =================

The SRAM clock pins are now inside the 60 ps that register clock pins are
held to at every corner.

Utilization
-----------

p6's outline took the tree and repair as 10% of the scan netlist, and the
routed partition held 4,785 um2 of cells over 8,611 um2 of rows, 55.6%
(55.71% in p7 with taps counted). ``scripts/check_utilization.tcl`` now
measures the routed partition by the definition in the Floorplan section of
the specification and holds it within one point of 54%. It fails on the
placed partition of the same run:

.. code-block:: text

   utilization: 6_final.odb: 31501 cells of 4797.4 um2 (taps 35.5 um2) over 8610.9 um2 of rows, 55.71% (target 54% within 1)
   utilization: 3_6_place_repair_timing.odb: 25397 cells of 4381.0 um2 (taps 36.5 um2) over 8859.0 um2 of rows, 49.45% (target 54% within 1)
   utilization: FAIL: utilization 49.45% is more than 1 point from 54%

The outline now takes the measured growth of 14% and stops one row short of
taking the top past its area goal of 103,500 um2 (``flow/scripts/outline.tcl``):

.. code-block:: text

   outline: 4753.1 um2 expected after tree and repair, 8859.0 um2 of rows at 54%
   outline: 91.908 x 182.520 um (SRAM band 86.00 um, 357 rows below it), 16775 um2
   outline: the top's die about 498.31 x 207.63 um

=============================== ================== ================== ==================
figure                          p7                 p8                 p9
=============================== ================== ================== ==================
outline                         91.908 x 179.82 um 91.908 x 182.52 um 91.908 x 182.52 um
rows                            8,611 um2          8,859 um2          8,859 um2
routed cells with taps          4,797.4 um2        4,842.6 um2        4,841.4 um2
utilization, routed             55.71%             54.66%             54.65%
utilization, placed             50.6%              49.5%              49.5%
flow setup WNS, slow            +83.3 ps           +67.8 ps           +64.8 ps
flow hold WNS, fast             +8.3 ps            +8.3 ps            +7.5 ps
=============================== ================== ================== ==================

The hold buffers were the first place to look for area. Of p9's 5,862, about
5,500 sit on scan shift links, one HB1 between the QN of one scan flop and the
SI of the next, so they follow from the chains' hold at the fast corner and
the 8 ps repair margin, not from the SRAMs. No area was recovered there.

Hold-buffer flavour
-------------------

In p6, 18 hold buffers were LVT, because setup repair can resize a hold
buffer to a faster flavour. ``restore_hold_rvt`` in
``flow/scripts/hold_repair.tcl`` now returns them to RVT of the same
footprint before each hold repair (157 after the tree and 6 on the global
routes in p9). ``make vt-share-partition`` on p9:

.. code-block:: text

   vt share: 30493 standard cells, without 36218 tap, fill and decap cells and 4 macros
     LVT     22480  73.72%
     RVT      6529  21.41%
     SLVT     1484   4.87%
   vt share: 5862 hold buffers (hold* buffers and delay cells), LVT 0 (0.0%), RVT 5862 (100.0%), SLVT 0 (0.0%)

Functional load
---------------

Sign-off now counts each SRAM at 5 mW (its Liberty's 3.0 mW and 2.0 mW of
``macro_mw``) and takes the activity over the workload's rate window, 561 to
4,337 ns of the run:

======================== ================ ================
figure                   p6               p9
======================== ================ ================
power                    17.8 mW          27.5 mW
of it the four SRAMs     12.0 mW          20.2 mW
static IR drop, VDD      0.276%           0.296% (limit 0.6%)
static IR drop, VSS      0.316%           0.293% (limit 0.6%)
======================== ================ ================

The whole sign-off run of p9 (``signoff run signoff/ure_partition.toml
--record``) passed:

.. code-block:: text

   SIGNOFF PASS ure_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   setup +76.1 ps (func, SS), hold +7.5 ps (FF, every mode), shift setup +1662.2 ps
   ir drop/VDD 0.296 % (at most 0.6), ir drop/VSS 0.29257 % (at most 0.6)
   power total 27.52 mW on the run test=workload, mode func, corner TT
   mutants 28 of 30 caught, control 18 of 20
   faults 2 of 2: the counter's saturation constant and its write register

The drop barely moves because the SRAMs draw their current from the M5 and
M6 straps over the band, next to the partition's supply pins, while the
drop is set in the rows. The grid needed no change.
