Purslane-URE integration notes
==============================

Purslane-URE is delivered as one hard block, ``ure_top``, which contains four
placed instances of its hardened partition. The packet classifier abuts its
south edge, and the AHB-Lite fabric connects on its west edge. The ports,
link protocols and registers are given in the interface document, and the
port timing budgets in the target table of the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - frequency
     - what the block needs
   * - ``core_clk``
     - 1.06 GHz
     - running whenever the block is in use, including while ``core_rst_n``
       is low
   * - ``fabric_clk``
     - 500 MHz
     - asynchronous to ``core_clk``, running while either reset is low
   * - ``test_clk``
     - 400 MHz
     - needed only in test mode, and for two cycles before ``test_mode``
       rises, and it may be stopped in functional mode

The block assumes no phase or frequency relation between the three clocks.
Every crossing between them is synchronized inside the block. All three
enter on the west edge, and the block builds its own clock trees. Their
insertion delay is in the Liberty view.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. You can assert them
asynchronously, and the block releases them internally through
synchronizers. Every register inside resets synchronously, so each reset
must be held low while its clocks run. Hold ``core_rst_n`` low for at least
four cycles of ``core_clk`` and four cycles of ``fabric_clk``, because the
fabric side also samples it. Hold ``fabric_rst_n`` low for at least four
cycles of ``fabric_clk``. The two resets can be asserted and released in any
order, and neither needs the other.

After ``core_rst_n`` is released, the block initializes every entry, which
takes about 260 core cycles. Descriptor ready stays low until then, and every
AHB transfer gets an ERROR response. You do not need to time this from
outside, because the classifier only has to wait for ready and software polls
the status register.

A core reset alone drops every descriptor in flight without a verdict, and
every counter and threshold returns to its reset value. The classifier must
therefore discard its record of outstanding descriptors on all four streams
whenever it applies or sees a core reset. A fabric reset alone returns the
AHB-Lite slave to idle and does not affect descriptors. The full table of
outcomes is in the interface document.

Test mode
---------

``test_mode`` is static within each mode. It is low in functional mode and
high in shift and capture. The clock muxes that it drives are not glitch-free. You
should change it only while ``core_clk`` and ``fabric_clk`` are stopped, and
apply both resets after you return to functional mode. Keep ``test_clk``
running for at least two cycles with ``test_mode`` low before you raise it,
so that the divider starts from its cleared state and phase 0 rises first.

In test mode the block divides ``test_clk`` into four shift phases and
forwards phase 0 on ``test_phase0_out``. Time the scan ports from that pin.
``scan_en`` may change only between a rising edge of phase 3 and the next
rising edge of phase 0, a window of 2.5 ns. Each chain is launched and
captured 5 ns from its own phase.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - scan bits
     - chains of
     - phase
     - offset from ``test_phase0_out``
   * - 7:0
     - ``u_part0``
     - 0
     - 0 ns
   * - 15:8
     - ``u_part1``
     - 1
     - 2.5 ns
   * - 23:16
     - ``u_part2``
     - 2
     - 5.0 ns
   * - 31:24
     - ``u_part3``
     - 3
     - 7.5 ns
   * - 39:32
     - the top
     - 0
     - 0 ns

Supply
------

The block takes its supply from a bump array on a 50 um grid over its whole
area, with VDD and VSS bumps alternating. Its M9 straps run under the bump
sites, so the block must be placed with the chip's bump grid on them. The
block has no power ring and no supply pins at its edges.

M8 and M9 carry the block's power grid, and its signals are routed up to M7,
so the chip can route nothing across the block. The block's own static drop,
from the bumps to its cells, is held within the specification's limit. Any
drop above the bumps belongs to the chip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - signals
     - order
   * - south
     - ``desc<k>_*`` and ``verdict<k>_*`` for the four streams, 400 signals
     - the classifier's order, which bit-slices the streams field by field
   * - west
     - AHB-Lite, scan, ``scan_en``, ``test_mode``, ``test_phase0_out``, the
       three clocks and the two resets, 179 signals
     - set by the block
   * - north, east
     - none
     -

The south pin order is written from the classifier's port list at RTL freeze
and is handed over with the block. Both blocks use the same order, so the
abutting pins meet without routing between them. The block meets the classifier at 380 ps each
way, as the specification's target table gives.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed
tools.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the top with its four partitions merged
   * - LEF
     - abstract of the top, with its pins and obstructions
   * - Liberty
     - timing view of the top at the slow and fast corners
   * - netlist
     - Verilog netlist of the top and of the partition, scan included
   * - SPEF
     - parasitics of the routed top and partition
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``capture``)
   * - pin order
     - the south edge order file
   * - shift results
     - shift-mode timing and IR drop, recorded in ``runs/``

Until the block is signed off, the README says so and names the database
that the views come from.

Software
--------

The register map is in the interface document. The byte address of word
*n* of an entry is formed as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - entry
     - byte address of word *n*
   * - flow *f* of stream *k*
     - 0x00000 + *k* x 0x2000 + *f* x 0x10 + *n* x 4
   * - rating group *r* of stream *k*
     - 0x08000 + *k* x 0x1000 + *r* x 0x10 + *n* x 4
   * - session *s* of stream *k*
     - 0x0C000 + *k* x 0x1000 + *s* x 0x10 + *n* x 4
   * - slice *i*
     - 0x10000 + *i* x 0x10 + *n* x 4
   * - status
     - 0x14000 + *n* x 4

Start-up
~~~~~~~~

Poll status word 0 until the read returns OKAY with bit 0 set. Every
transfer gets ERROR until initialization has ended, so your driver must
treat an ERROR on this read as not ready and try again. Then write 0x2 to
status word 0 to clear the core-reset-seen bit. If you later find that bit
set, a core reset has returned every counter to zero and every threshold to
all ones, and the thresholds must be written again.

Reading a counter
~~~~~~~~~~~~~~~~~

Read word 0 of the entry, then words 1, 2 and 3. The read of word 0 takes
the whole entry into a snapshot, and the later words come from it, so the
fields agree with each other. The slave has one snapshot, so no other entry
read and no read of status word 1 may come between these reads. If several
masters can reach the block, they must take turns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - field
     - assembled from
   * - bytes, 48 bits
     - word 1 bits 15:0 above word 0
   * - packets, 32 bits
     - word 2 bits 15:0 above word 1 bits 31:16
   * - threshold or timestamp, 48 bits
     - word 3 above word 2 bits 31:16

The block's timestamp is read the same way, from status word 1 and then
status word 2.

Clearing and setting thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To clear an entry's bytes and packets, write any value to its word 0. The
threshold or timestamp is kept.

To set a session or slice threshold, write word 2 with threshold bits 15:0
in data bits 31:16, then word 3 with threshold bits 47:16. The slave stages
the first write in one register for all entries, so no other threshold write
may come between the two. For example, a threshold of 2^32 bytes is written
as 0x0000_0000 to word 2 and 0x0000_0001 to word 3. The new threshold applies
from the next descriptor on.

Known limits
------------

A clear or threshold write of a flow, rating-group or session entry waits
until the owning stream's window has drained. While that stream's
``verdict<k>_ready`` is held low the window cannot drain, so the transfer
waits with ``ahb_hreadyout`` low and holds the AHB-Lite bus for every master.
Avoid such writes to a stream whose verdict consumer is stopped. Reads and
slice writes do not wait on a verdict link.

Each slice bank takes one request every two cycles. The block reaches two
descriptors per cycle only when the four streams use four different banks in
each two-cycle slot. When every stream sends to one bank, the block carries
0.5 descriptors per cycle. With uniformly random slices, four different banks
occur in only 9% of slots, and the rate falls between these two. The
testbench's random run measures it.

A session within the lengths in flight of its threshold makes its stream
wait at the gate until older verdicts decide it, which slows only that
stream. Each partition-level clear or threshold write stops its stream until
the window has drained, and each AHB read of an entry costs its stream at
most one descriptor slot.
