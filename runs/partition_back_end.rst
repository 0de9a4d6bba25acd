Partition back end
==================

Run p5 takes the WINDOW 12 partition (p4) through the clock tree, hold
repair, routing, fill and GDS with ``make partition partition-final
partition-views`` (about three minutes at 8 threads), and then through the
whole sign-off run, ``signoff run signoff/ure_partition.toml``, which took
27 to 35 minutes.

Clock tree
----------

The tree builder balanced the registers alone, with its skew bounded to 20
ps, and the four SRAM clock pins were taken off its macro tree. Each SRAM was
then hung on the leaf net of most of its input registers through a buffer
of its own, moved up the tree until the SRAM's clock is 15 ps ahead of its
earliest input register, so that the SRAM's 50 ps hold needs few buffers.

.. code-block:: text

   [INFO CTS-0901]  Latency 310.1 - 323.4 ps, skew 13.4 ps, largest slew at a register 45.9 ps

Routing first stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_sram_flow1.u_ram/rd_out[0] (fakeram_256x128). 1068 pins have none

With the SRAMs flush with the north edge, their M4 pins lie 12 nm off the
M4 tracks. ``flow/scripts/sram_tracks.tcl`` lays the M4 tracks through the
pins, which cleared it. Rounding the row count in the outline so that the
flush macros land on the tracks would make that hook unnecessary, and is
left open.

Results
-------

Flow figures come from ``make partition-final``, sign-off figures from the
whole run.

======================== ====================== ======================
item                     flow                   sign-off
======================== ====================== ======================
func setup, slow         +62.7 ps               +74.1 ps
func hold, fast          +7.9 ps                +7.6 ps
shift setup, slow        +1645.7 ps             +1652.5 ps
shift hold, fast         +7.9 ps                +7.6 ps
clock latency, slow      \-                     297.6 ps
clock skew               \-                     26.2 ps
clock-pin slew, typical  \-                     30.6 ps (limit 60)
hold buffers             7.33% of cell area     \-
router violations        0                      0
DRC                      \-                     0 (16,512 stock markers)
static IR drop           \-                     0.32% (limit 0.6%)
power, workload          \-                     17.8 mW
======================== ====================== ======================

The hold-buffer share was 5.76% after the tree and 7.33% after routing
(5,745 buffers, 350.8 of 4,785 um2). The flow's setup is 11 to 20 ps more
pessimistic than sign-off's, and its hold is within 1 ps of sign-off's. The
cause of the setup difference was not found.

The sign-off verdict was:

.. code-block:: text

   SIGNOFF OPEN ure_partition (not signed off): 27 passed; open: record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` was open only because ``runs/signoff.csv`` had no row for the
partition. The Runs overview of this folder describes the run with
``--record`` that wrote it.

The project's own scripts on the routed partition gave these results:

======================== ===================================================
check                    result
======================== ===================================================
scan shift simulation    eight chains of 815 flops pass
flat timing              every mode at both corners agrees with the figures
                         above
core skew                28.3 ps slow, 25.4 ps fast
shift-mode drop          0.16% on VDD and 0.19% on VSS at 1.25 times the
                         load
======================== ===================================================

Two points remain open. In this run 18 hold buffers are LVT, because the
setup repair fixes some hold on its way with buffers of any flavour. The
85 um wire to each SRAM clock pin has about 46 ps of delay and 105 ps of
slew at the fast corner, because the router did not keep the double-width
rule on it. Sign-off does not judge
slew at a macro's clock pin, and the flow's hold repair keeps 20 ps of extra
margin there.
