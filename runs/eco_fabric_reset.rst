Fabric reset ECO (run e1)
=========================

Release 1.1 changes the AHB-Lite slave's fabric reset by an ECO on the
released top, run t8 as ``make top-final`` rebuilds it. Run e1 is the
layout that ``make eco-top-final`` makes from it. The partitions are those
of run p9 and were not touched.

Cause
-----

In release 1.0 the slave ended a fabric reset by time: it waited until it
had seen busy low for four fabric cycles. A request cut by the reset could
still be in the core's synchronizer, or taken there with its busy not yet
seen, when those cycles had passed, and the next transfer then ended with
the cut operation's result. The new testbench shows it on the released RTL
(``make eco-bench-release``): at core periods of 3.2, 3.5 and 4.5 ns the
read after a reset returned the cut read's entry (2, 3 and 5 of 10 trials
in the handover case, 3.2 ns also in the cycle sweep), and at 10 ns the
cycle sweep ended reads and clears with the wrong entry. The same bench
found a second fault at every core period, 0.943 ns included: after a
one-edge reset the master's first read was taken before the slave's own
reset arrived two edges later, and it ended OKAY with 0.

The message model, with its timed guard removed, fails the 1.0 protocol in
16 steps. Its first fix, a flush handshake whose every reset raised the
flush again, failed in 32 steps with three resets and a slow core, and
that trace is the fault run ``handshake_reset``.

Fix
---

The slave flushes its request crossing after every fabric reset, and a
reset during the flush's drop phase leaves that phase running. The reset
synchronizer is cleared by the pin at once and gates ``ahb_hreadyout``, and
an address phase taken while the slave is in reset gets ERROR. The design
review of the change is R19 to R30 of the design review.

The RTL and bench changes are the patches ``eco/fabric_reset/rtl.patch`` and
``eco/fabric_reset/bench.patch``. The ECO stage copies the fan-in cones of
the changed registers from the synthesized patched RTL into the released
database, with every released cell locked. Placed beside the slave's fence
in the south strip, the 144 new cells left the router 90 to 560 violations
in four trials. Kept in the fence above the strip they routed with none.
The timing repair then found 61 input pins over its 280 ps slew target,
mostly on the longer wires of the new cones, and put 52 buffers and 3
delay cells on runs of fill beside their drivers. The trial before that had
broken the ports' own buffers, which sign-off's port check caught, and the
new cones now take the ports' buffered nets.

The goals of the ECO were set from the reviewed change before its final
layout run. A trial run of the first proposal had measured about 1,700
rerouted nets with the router's neighbours.

====================== ======== ========
figure (frozen check)  goal     e1
====================== ======== ========
cells added            200      197
cells removed          120      89
cells moved            0        0
cells resized          \-       2
nets rerouted          2,500    874
====================== ======== ========

The two resized cells are the reset synchronizer's flops, now flops with an
asynchronous clear at their old places. The 197 added cells are 8
registers, 134 cells of the new cones, 52 slew buffers and 3 delay cells.

Before and after
----------------

The timing figures come from the layout tool's final timing script on both
final layouts (``make eco-top-final`` and ``make eco-top-release-timing``),
each mode and corner in a session of its own.

============================== ====================== ======================
figure                         t8 (release 1.0)       e1 (release 1.1)
============================== ====================== ======================
func setup, slow / fast        +26.6 / +283.6 ps      +27.0 / +283.9 ps
func hold, slow / fast         +17.7 / +5.5 ps        +17.7 / +5.6 ps
shift setup, slow / fast       +1529.2 / +1922.2 ps   +1528.8 / +1922.1 ps
shift hold, slow / fast        +10.3 / +5.1 ps        +15.5 / +5.6 ps
AHB-Lite inputs setup, slow    +60.3 ps               +87.8 ps
AHB-Lite inputs hold, fast     +98.4 ps               +65.6 ps
AHB-Lite outputs setup, slow   +196.0 ps              +190.1 ps
AHB-Lite outputs hold, fast    +128.5 ps              +134.0 ps
paths through ECO cells        \-                     setup +158.6 ps, hold +9.8 ps
hold-buffer share              5.65%                  PASS (under 10%)
top chains                     370, 369 x 7           370 x 3, 369 x 5
============================== ====================== ======================

Capture has the figures of shift. In the 1.1 release run the ECO's
configuration gave SIGNOFF PASS with ``--release``, 33 checks (setup +34.95
ps SS and +282.9 ps FF, hold +17.2 ps SS and +5.6 ps FF, IR drop 1.005%,
power 136.09 mW), and ``make eco-checks`` passed on the hierarchy
(``runs/release.rst``).

Cases that failed on 1.0
------------------------

``make eco-bench-release`` runs the new bench on the released RTL and keeps
its log in ``build/eco_fabric_reset/release_bench``. Its fabric_reset run
fails, and the target passes only when the cut read's data is returned at
3.2, 3.5 and 4.5 ns. The sweep's wrong trials on the released RTL, out of
the trials in brackets:

========= ============ =========== =========== ============== ============== ===========
period    handover     read cut    clear cut   threshold cut  back-to-back   core reset
========= ============ =========== =========== ============== ============== ===========
0.5 ns    0 (10)       1 (12)      1 (11)      1 (11)         1 (4)          0 (3)
0.943 ns  0 (10)       1 (15)      1 (14)      1 (14)         1 (4)          0 (3)
2.0 ns    0 (10)       1 (23)      1 (21)      1 (21)         1 (4)          0 (3)
2.5 ns    0 (10)       1 (28)      1 (26)      1 (24)         1 (4)          0 (3)
3.2 ns    2 (10)       1 (34)      1 (28)      2 (31)         1 (4)          0 (3)
3.5 ns    3 (10)       0 (35)      0 (31)      1 (31)         1 (4)          0 (3)
4.5 ns    5 (10)       2 (42)      0 (38)      5 (38)         1 (4)          0 (3)
10 ns     0 (10)       2 (83)      4 (73)      6 (79)         1 (4)          0 (3)
========= ============ =========== =========== ============== ============== ===========

At the faster periods the wrong trials are the one-edge resets of R21.
The three-reset case had 6 wrong trials of 60 at 10 ns and none of 15 at
20 ns. Its sweep spans the read time that it measures first, which is
shorter on the released RTL, so it runs fewer trials there. The new checks
that fail there:

- the release timing of ``ahb_hreadyout``: high 50 ps after the pin fell,
  and high at edges 0 to 2 of the reset;
- the three-reset case at 10 ns: reads of Y returned X's data, and a clear
  of Y followed by one descriptor read two packets;
- address phases taken at edges N+1 and N+2 with another slave driving
  HREADY: every one ended OKAY, and the clears did not act;
- the read after a one-edge reset returned 0 in word 0 at every period.

On the patched sources all thirteen runs of ``make eco-bench`` pass (22.8 s
in all), and so does the sign-off command's bench check.

Not checked
-----------

The reset pin falling just before an edge, so that the reset reaches some
slave registers at that edge and not others (review item R28), was not
simulated, because a simulation without delays cannot split the reset.
