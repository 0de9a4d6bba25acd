Top closure
===========

Run t5 rebuilds the top from synthesis on the frozen RTL with ``make
top-abstract top-final`` and closes it with a scripted ECO on the routed
database. The whole sign-off run, ``signoff run signoff/ure_top.toml
--record``, followed, after a whole run of the partition on the same RTL
and bench.

Changes from t4
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - area
     - change
   * - RTL
     - The verdict skid buffer's count, write pointer and pin load are
       formed from registers and the partition's valid, and the ready pin
       only selects between them. The module is register for register
       equivalent to the one it replaces. Yosys (``equiv_make``,
       ``equiv_simple -seq 2`` and ``equiv_induct``) proves 138 of 138
       equivalence cells.
   * - clock tree
     - The search that pulls clock buffers into the AHB-Lite slave's fence
       now passes through clock gates and repeats until nothing moves. It
       pulled 42 buffers, against 9 in t4, the field gate's branch among
       them.
   * - pins
     - The south edge follows ``constraints/ure_top_pin_order.txt``, written
       by ``scripts/pin_order.py``.
   * - partition views
     - Only the M5 obstruction, the one across the pins' foot, is clipped to
       the outline. With the obstructions clipped on every layer, the top's
       sign-off found an M3.S.6 corner-to-corner marker 25 nm below
       u_part0's corner.
   * - functional SDC
     - The partitions' scan inputs are also named with ``-through`` in the
       idle-scan exception, so that flat timing, which sees them as
       hierarchical pins, applies it.
   * - ECO
     - Three rounds run on the filled database
       (``flow/scripts/top_eco_*.tcl``).

ECO
---

Each round extracts the detailed routes and reads the constraints with the
wires. A first session at the slow corner lists the hold cells on every
path under 5 ps of setup, the repair buffers on such paths that have none,
and every input pin over 310 ps of slew. Six sessions, each mode at both
corners, list the hold misses under 5 ps and the hold slack through each
listed hold cell. The apply session then takes out, or swaps for an HB1 or
HB2 cell, the hold cells that every session can spare, upsizes repair
buffers, moves slow-slew buffers towards their drivers, pads the hold misses
with delay cells, legalizes only the changed cells and routes their nets
again.

.. code-block:: text

   round 1  9 paths under 5 ps of setup, worst -42.5 ps; 2 inputs over 310 ps of slew
            8 hold cells out or swapped, 2 buffers upsized, 2 buffers moved, 11 delay cells, 26 nets routed again
   round 2  1 path under 5 ps, worst +4.2 ps; 1 buffer moved, 4 delay cells
   round 3  1 path under 5 ps, worst +4.2 ps; 1 buffer moved, 2 delay cells

The setup misses came from hold padding. Before routing, hold repair had
put up to 270 ps (slow corner) of hold cells on the verdict-ready paths,
for a skew that the routed tree does not have. The verdict-link registers
are clocked 110 ps before their reference register at the slow corner and
50 ps after it at the fast one, and with the padding they kept up to 102 ps
of hold slack at the fast corner.

The flow's final timing after the ECO, with each mode and corner in a
session of its own, was:

.. code-block:: text

   func     slow  setup WNS    4.2 ps, hold WNS 6.6 ps     fast  setup WNS  281.0 ps, hold WNS 5.7 ps
   shift    slow  setup WNS 1556.5 ps, hold WNS 5.0 ps     fast  setup WNS 1946.1 ps, hold WNS 5.7 ps
   capture  slow  setup WNS 1556.5 ps, hold WNS 5.0 ps     fast  setup WNS 1946.1 ps, hold WNS 5.7 ps

Clock trees
-----------

The flow's clock report after routing, with each mode and corner in a
session of its own, gave:

.. code-block:: text

   func   slow  core_clk across the hierarchy: 727.3 to 764.3 ps, skew 37.0 ps (limit 100)
   func   fast  core_clk across the hierarchy: 385.0 to 407.5 ps, skew 22.5 ps (limit 100)
   shift  slow  phases 0 to 3 off their offsets by up to 72.7, 66.8, 42.4 and 10.4 ps (limit 150)
   shift  fast  phases 0 to 3 off their offsets by up to 18.3, 19.8, 0.3 and 23.1 ps (limit 150)

After the tree the skew was 30.4 ps slow and 26.5 ps fast. Hold buffers
take 4.53% of the top's cell area after the tree and 6.89% after routing
(2,694 cells, 199.2 of 2,891.5 um2), the hold cells of every mode counted
together (``flow/scripts/hold_share.tcl``).

Sign-off
--------

``signoff run signoff/ure_top.toml --record`` on this layout gave:

.. code-block:: text

   SIGNOFF PASS ure_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack    setup +1.24 ps (func, SS), shift setup +1536.4 ps, hold +5.41 ps (FF, every mode), +7.06 ps (SS)
   clocks   18 of 18 items; clock slew at most 30.2 ps at the typical corner
   ir       VDD 0.73% (at most 1.8), VSS 0.63%, with the 120 bump points as sources
   drc      0 markers outside the rules that stock blocks break too (144,384 such markers)
   lvs      7 of 7 items
   mutants  28 of 30 caught, control 20 of 20

Earlier whole runs stopped or failed on the way. The first, on the layout
whose partition obstructions were clipped on every layer, was stopped after
its slack and clocks checks showed the setup and slew rows of
``signoff/pending`` no longer failing. Its rerun failed on one M3.S.6
corner-to-corner marker 25 nm below u_part0's corner, and on ``levels``,
because the partition's passing run predated the top's RTL change. The
partition's whole run was therefore repeated (p6, SIGNOFF PASS).

A run on the next layout was stopped once its first checks had reported two
AHB-Lite data inputs over the 320 ps slew limit (332.5 and 326.3 ps) and a
chain ending on the slave's snapshot register, which was not listed as a
crossing to its idle scan output. The ECO's buffer moves and the crossing
entry answered them.

Project checks of the routed hierarchy
--------------------------------------

``make checks`` reads both netlists of this layout flat with each partition
instance's parasitics (``read_spef -path``), with every mode and corner in a
session of its own. It gave:

.. code-block:: text

   scan shift   partition 8 of 8 chains, block 40 of 40 chains, phases in order
   flat timing  func slow  setup -9.3 ps at 4 endpoints (FAIL), hold +6.7 ps
                func fast  setup +267.5 ps, hold +5.7 ps
                shift      setup +1557.2 / +1947.6 ps, hold +21.6 / +8.4 ps (slow / fast)
                capture    passes at both corners
   clock skew   core 58.2 ps slow, 38.3 ps fast over 28,755 flops (limit 100)
                phases within 88.6 ps slow, 35.6 ps fast of their offsets (limit 150)
   shift IR     top VDD 0.377%, VSS 0.512% at 1.25 times the load (limit 1.8%)
                partition VDD 0.160%, VSS 0.190% (limit 0.6%)

The flat setup miss is on descriptor-link inputs of stream 0, whose 380 ps
budget counts from the register nearest the mean clock arrival. Read flat,
that mean includes the partitions' 26,080 flops too, and the chosen register
is clocked at 812.2 ps. Sign-off and the flow's final timing see only the
top's registers and count from one clocked at 795.6 ps, where the same paths
pass. The miss stays in ``signoff/pending``.

The top's shift IR run first stopped on the grid analysis's feed-point
format, which has four comma-separated values a line, the last of them the
voltage. ``scripts/ir_shift.tcl`` now writes that format.
