Window size
===========

The in-flight window (``WINDOW``) moves the partition's size more than any
other parameter. The partition is estimated at about 24,000 cells, and the
window may be set anywhere from 8 to 12 without losing the sustained rate.
Each size was synthesized and placed with the partition flow of that commit
(``make partition-check`` in a copy of the tree with the parameter changed),
at 4 or 8 threads.

========= ================= ============= ================== ======================
WINDOW    synthesized cells placed cells  placed WNS (slow)  worst placed hold
========= ================= ============= ================== ======================
8         17,176            18,502        +117.2 ps          +25.3 ps
10        19,815            21,391        +101.2 ps          +24.4 ps
12        22,171            24,135        +95.4 ps           +24.0 ps
========= ================= ============= ================== ======================

Placed cells exclude taps. WNS is the placement estimate at the slow corner
with the functional SDC, scan flops, clock gates, 5% OCV and the setup
uncertainty, before clock tree synthesis. The run at 8 was made before the
filter's lane slices were registered (commit "Set WINDOW to 12 and register
the filter's lane slices"), the runs at 10 and 12 after.

Every entry adds one compare to the intake match, one length to the gate's
carry-save fold and three 128-bit bases, about 1,200 cells. The gate fold
grows one carry-save level deeper from 8 to 12 lengths, which costs about
20 ps of slack.

WINDOW 12 comes nearest the estimated 24,000 cells and meets the clock after
placement, so it was chosen. It also lets an entry stay 24 cycles before its
stream loses rate, against 16 at 8.
