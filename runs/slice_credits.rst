Slice request credits and the bus reset budget (runs p13, t12)
==============================================================

Release 1.4 lays out both levels afresh from the sources that
``make credits-sources`` makes: the released RTL with the patches of
releases 1.1, 1.3 and 1.4 applied. Run p13 is the partition and run t12 the
top. The 1.3 ECO's layout scripts are no longer part of the build.

Cause
-----

Each partition started with two slice request credits, and a credit's loop
from a request at even edge R through the grant at R+1, the queue's credit
register at R+2 and the partition's count at R+3 to the next request at R+4
is exactly four cycles. Two credits carried one request every two cycles
with no slack, so each grant lost at a contended bank stalled the stream.
The new runs on the 1.3 sources (``make credits-unit-release`` and
``make credits-bench-release``)::

  credits: 1 lost grant per request, 667 descriptors in 2000 cycles (0.3335 per cycle), at least 999 (0.5000) expected
  ERROR ... two streams on random slices: stream 0 carried 863 descriptors in 2000 cycles (0.4315 per cycle), expected at least 998

``fabric_rst_n`` was bounded only by a 943 ps maximum delay that refers to
no clock, with its hold set false for synchronizers that release 1.3 no
longer has (design review R38). The four-state run compiled the release 1.0
RTL, so the delivered slave was never simulated in four states.

Fix
---

Each partition starts with 12 credits, as many as the largest window has
entries, and the crossbar queues up to 12 requests of each partition. The
queue offers each bank the partition's oldest request for it, by one age bit
for each pair of entries, and returns one credit per cycle a cycle after the
grant. A partition never has more requests out than window entries, so the
credits no longer stall a stream whose window has room.

======================================== ==================== ====================
run (WINDOW, lost grants per request)    release 1.3          release 1.4
======================================== ==================== ====================
partition bench, W = 8, k = 0            0.5000, 13 cycles    0.5000, 13 cycles
partition bench, W = 8, k = 1            0.3335 FAIL          0.5000, 15 cycles
partition bench, W = 8, k = 2            0.2500 FAIL          0.4445, 17 cycles
partition bench, W = 8, k = 3            0.2000 FAIL          0.4000, 19 cycles
top, two streams on random slices        0.4315, 0.4430 FAIL  0.5000, 0.5000
round trip in the two-stream window      23 to 35 cycles      17 to 21 cycles
workload, four streams                   2.0000, 13 cycles    2.0000, 13 cycles
======================================== ==================== ====================

The top's check is a phase of the ``contention`` run, since sign-off takes
at most 12 runs. Its round trip stays above 13 cycles under contention
because the window commits in order, so a descriptor behind a delayed one
waits for it.

The constraints time ``fabric_rst_n`` as an AHB-Lite input of ``fabric_clk``
(1.0 ns maximum, 0 minimum), and the top's Liberty views now give it a setup
and a hold arc. ``make xprop`` runs on the 1.4 sources and
``make xprop-bad-input`` fails on a divider without its clear.

Layout
------

The partition kept its outline (95.148 x 174.420 um). Its first route left
one hold miss, -4.6 ps at the fast corner on ``scan_in[0]``'s path to the
first flop of its chain in shift and capture, where the global routes had
shown it met. A hold ECO stage on the routed partition now pads every
endpoint under 1 ps of hold: one delay cell in p13, after which every mode
met hold by 2.6 ps or more.

The top's queues add 1,832 registers and about 9,000 cells. With the 25 um
strip the global route stopped with overflow in the strip west of the bank
column, where the placer put the queues of ``u_part0`` and ``u_part1`` side
by side (about 4,600 cells in 80 x 25 um). Five other placements were
judged at global route before the strip was raised:

====== =============================================== ============================= ===================================
run    change                                          placement estimate (top 5%)   global route
====== =============================================== ============================= ===================================
t12a   25 um strip, as release 1.2                     1.205 H, 0.943 V              stopped, 2.8% of die over, 142%
t12d   placement density 0.40                          1.178 H                       stopped, 4.1% of die over, 144%
t12e   density 0.45, one site of padding               1.205 H                       stopped, 4.2% of die over, 151%
t12f   queue registers fenced above the strip          1.809 H, 1.570 V, 685,000 um  stopped by hand at the first routes
t12g   each queue fenced in its own part of the strip  1.482 H, 1.138 V, 768,000 um  stopped, 19.5% of die over
t12b   28 um strip                                     1.187 H, 0.878 V              completed, 1.6% over, 116%
t12c   30 um strip                                     1.088 H, 0.877 V              completed, 0.8% over, 112%
====== =============================================== ============================= ===================================

Spreading made the wires longer without taking demand off the strip, and
fencing pulled the queues' multiplexers away from their registers. The
strip is 30 um in t12, which makes the die 491.184 x 204.660 um
(100,526 um2) and the spine 31.65 um. Run t12 gave the same global route
as t12c and then routed with no violation.

============================ ============== ==============
figure (flow's final report) p13            t12
============================ ============== ==============
func setup, slow / fast      +66.6 / +181.8 +22.1 / +277.8 ps
func hold, slow / fast       +9.3 / +4.6    +6.5 / +8.1 ps
shift and capture hold       +2.6 (fast)    +6.5 (slow)
hold buffers                 642, 0.93%     1,422, 2.52%
core skew over the hierarchy \-             45.9 ps slow, 28.6 ps fast
============================ ============== ==============

Sign-off
--------

Both levels were signed off at the release bars with sign-off command 1.6d
on the working build. The partition's run (``signoff run
signoff/ure_partition.toml --release``, 88 minutes beside the project's
checks and a copy of the layouts being made) gave::

  PASS  slack        54 of 54 items passed
  PASS  mutants      2 of 2 items passed      (27 of 30 caught, 18 of 20 in control)
  PASS  faults       2 of 2 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its mutants survivors are #2, #24, #95 and #109, as in release 1.2, and #7,
which holds bit 1 of the credit count at 1 in ``credits != 0``. With 12
credits the count reaches zero only when all 12 window entries have sent
their requests, and then no descriptor waits at the gate, so the mutant
changes no output by that reasoning; no proof of it was run.

While the partition's run went on, ``make checks`` found the build's stage
stamps out of date (a comment and an argument had been added to
``tools/tools.mk``, an input of every layout stage), rebuilt stages of both
levels in ``build/`` and removed the top's routed files. Both levels were
then built again from the same sources in a separate folder, and their final
DEF, netlist, SPEF and views are byte for byte those of p13 and t12 (the GDS
differ only in their time stamps). The top's sign-off, the project's checks
and the hand-off read that copy (``-D top_build=...`` and the check and
hand-off folder settings), and the partition's run read the untouched
routed files of p13.

The top's run (``signoff run signoff/ure_top.toml --release
-D top_build=...`` on the copy of t12, 90 minutes beside CI) gave::

  PASS  slack        60 of 60 items passed    (func setup +27.4 ps SS, hold +4.7 ps FF;
                                               fabric_rst_n recovery +390.5 ps, removal +176.7 ps)
  PASS  crossings    11 of 11 items passed
  FAIL  mutants      1 of 2 items passed      (25 of 30 caught, 83.3% against 85%; 19 of 20 in control)
  PASS  faults       2 of 2 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF FAIL ure_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, antenna

The survivors are #8, #9, #11, #12, #26 and #104 ("Verification results and
known misses", section "Release 1.4"). A bench phase of four streams on one
bank, tried against #12 in a scratch copy, did not catch a planted copy of
it and was not kept. The top of release 1.4 is not signed off.
