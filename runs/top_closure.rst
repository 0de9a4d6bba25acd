Top closure
===========

Run t5 rebuilds the top from synthesis on the frozen RTL with ``make
top-abstract top-final`` and closes it with a scripted ECO on the routed
database. The whole sign-off run, ``signoff run signoff/ure_top.toml
--record``, followed, after a whole run of the partition on the same RTL
and bench.

Changes from t4
---------------

- RTL: the verdict skid buffer's count, write pointer and pin load are
  formed from registers and the partition's valid, and the ready pin only
  selects between them. The module is register for register equivalent to
  the one it replaces (Yosys ``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct``: 138 of 138 equivalence cells proven).
- Clock tree: the search that pulls clock buffers into the AHB-Lite slave's
  fence now passes through clock gates and repeats until nothing moves; 42
  buffers were pulled, against 9 in t4, the field gate's branch among them.
- Pins: the south edge follows ``constraints/ure_top_pin_order.txt``,
  written by ``scripts/pin_order.py``.
- Partition views: only the M5 obstruction, the one across the pins' foot,
  is clipped to the outline. Clipped on every layer, the top's sign-off
  found an M3.S.6 corner-to-corner marker 25 nm below u_part0's corner.
- Functional SDC: the partitions' scan inputs are also named with
  ``-through`` in the idle-scan exception, so that flat timing, which sees
  them as hierarchical pins, applies it.
- ECO: three rounds on the filled database (``flow/scripts/top_eco_*.tcl``).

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
for a skew that the routed tree does not have: the verdict-link registers
are clocked 110 ps before their reference register at the slow corner and
50 ps after it at the fast one, and with the padding they kept up to 102 ps
of hold slack at the fast corner.

The flow's final timing after the ECO, each mode and corner in a session of
its own:

.. code-block:: text

   func     slow  setup WNS    4.2 ps, hold WNS 6.6 ps     fast  setup WNS  281.0 ps, hold WNS 5.7 ps
   shift    slow  setup WNS 1556.5 ps, hold WNS 5.0 ps     fast  setup WNS 1946.1 ps, hold WNS 5.7 ps
   capture  slow  setup WNS 1556.5 ps, hold WNS 5.0 ps     fast  setup WNS 1946.1 ps, hold WNS 5.7 ps

Clock trees
-----------

From the flow's clock report after routing, each mode and corner in a
session of its own:

.. code-block:: text

   func   slow  core_clk across the hierarchy: 727.3 to 764.3 ps, skew 37.0 ps (limit 100)
   func   fast  core_clk across the hierarchy: 385.0 to 407.5 ps, skew 22.5 ps (limit 100)
   shift  slow  phases 0 to 3 off their offsets by up to 72.7, 66.8, 42.4 and 10.4 ps (limit 150)
   shift  fast  phases 0 to 3 off their offsets by up to 18.3, 19.8, 0.3 and 23.1 ps (limit 150)

After the tree the skew was 30.4 ps slow and 26.5 ps fast. Hold buffers
take 4.53% of the top's cell area after the tree and 6.89% after routing
(2,694 cells, 199.2 of 2,891.5 um2), the hold cells of every mode counted
together (``flow/scripts/hold_share.tcl``).
