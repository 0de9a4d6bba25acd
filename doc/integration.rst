Purslane-URE integration guide
==============================

Purslane-URE is delivered as one hard block, ``ure_top``, which contains four
placed instances of its hardened partition. The packet classifier abuts its
south edge, and the AHB-Lite fabric connects on its west edge. The block
builds its own clock trees and power grid, and it is fed from the chip's
bump array over its whole area. The ports, link protocols and registers are
given in the interface document, and shift and capture in the shift and
capture guide.

Figures measured on the layout name the run that made them. This guide
describes release 1.4. Run p13 is the partition's layout, and run t12 is
the top's layout on it. These are the layouts handed over. What changed
against release 1.3 is listed under Changes in release 1.4.

Clocks
------

All three clocks enter on the west edge.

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
Every crossing between them is synchronized inside the block.

The insertion delay below is the mean clock arrival at the block's
registers, counted from the edge at the clock pin. Balance the chip's tree
to each clock pin so that the chip's registers that talk to the block are
clocked this much after the pin. The constraints drive every input, the
clock pins included, from a ``BUFx2_ASAP7_75t_R``, and the timing figures
include that cell. The hand-off views are written without it, because a
driving cell would be counted into every arc of the view, so their clock
latency files give smaller figures.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - clock, registers
     - slow
     - typical
     - fast
     - source (run t12)
   * - ``core_clk``, the top's registers
     - 760.1 ps
     - 538.5 ps
     - 410.5 ps
     - sign-off timing, the top's recording run
   * - ``core_clk``, every flop of the hierarchy
     - 763.0 ps
     - \-
     - 409.6 ps
     - flat skew check, 30,318 flops
   * - ``core_clk``, no driving cell
     - 674.1 ps
     - 486.5 ps
     - 377.6 ps
     - hand-off views, clock latency files
   * - ``fabric_clk``, the AHB-Lite slave
     - 667.6 ps
     - 452.0 ps
     - 329.9 ps
     - sign-off timing, the top's recording run
   * - ``fabric_clk``, no driving cell
     - 594.8 ps
     - 409.4 ps
     - 304.3 ps
     - hand-off views, clock latency files
   * - ``test_clk``, phase 0 registers
     - 894.8 ps
     - 630.8 ps
     - 479.3 ps
     - sign-off timing, the top's recording run, shift mode
   * - ``test_clk``, ``test_phase0_out`` pin
     - 572.1 ps
     - \-
     - 291.8 ps
     - phase timing, shift mode (shift and capture guide)

Across the hierarchy the core clock reaches its flops within 59.4 ps at the
slow corner and 46.7 ps at the fast one (run t12 with p13, flat skew
check), against the 100 ps limit. The flow's clock report of run t12 puts
the top's core-clock registers between 729.0 and 775.0 ps at the slow
corner and the AHB-Lite slave's between 639.4 and 718.5 ps.

Port budgets
------------

Every input is registered at the pin and every output comes from a
register, so each budget is a wire to or from one register. Each budget
counts from the clock arrival of one reference register, the register whose
clock arrives nearest the mean arrival of its clock over the block's
registers. The constraints choose it with the sign-off command's helper
``at_mean_arrival``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 14 24

   * - ports
     - clock
     - outside, max
     - outside, min
     - mode
   * - descriptor and verdict links (``desc*``, ``verdict*``)
     - ``core_clk``
     - 380 ps
     - 0 ps
     - func
   * - AHB-Lite (``ahb_*``, ``fabric_rst_n``)
     - ``fabric_clk``
     - 1.0 ns
     - 0 ps
     - func
   * - ``scan_in``, ``scan_out``, idle
     - ``core_clk``
     - 100 ps
     - 0 ps
     - func
   * - ``scan_in``, ``scan_out``
     - the chain's own phase
     - 5 ns
     - 0 ps
     - shift, capture
   * - every other data port
     - ``test_phase0``
     - 5 ns
     - 0 ps
     - shift, capture

The constraints drive every input from a ``BUFx2_ASAP7_75t_R`` and load every
output with 10 fF, and the link outputs with 5 fF. ``core_rst_n`` is
asserted without a clock and released through two-stage synchronizers, so it
has no budget. Its delay to the first synchronizer stage is bounded to
943 ps in functional mode and 10 ns in test mode, and its hold is not
checked. The release of ``fabric_rst_n`` is timed into the slave's reset
flag for setup and hold, and into the set and clear pins of the slave's
ready and response registers for recovery and removal. The Liberty views
give it setup and hold arcs to ``fabric_clk``. The idle scan ports get
100 ps because the chains of ``u_part3`` end near the east end of the die,
far from their pins on the west edge, and the tester uses them only in
shift and capture.

The budgets count from the block's insertion delay, the mean clock arrival
over every register of the hierarchy, the partitions' registers included.
Balance the chip's tree so that its registers that talk to the block are
clocked this much after the block's clock pin:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - slow
     - fast
   * - ``core_clk``
     - 763.0 ps
     - 409.6 ps
   * - ``fabric_clk``
     - 667.1 ps
     - 329.2 ps

These figures come from the flat timing of run t12, which counts the
budgets from them. Sign-off reads the partitions as blocks, so it counts the
same budgets from the top's own registers, given in the insertion delay
table above. The two references lie within 2.9 ps of each other.

Flat timing
~~~~~~~~~~~

Sign-off reads the partitions as blocks. The project's flat timing reads both
levels' routed netlists with every partition's parasitics, and counts the
budgets from the mean arrival over every register of the hierarchy. The
table gives its worst slacks on runs t12 and p13, where every mode passes at
both corners.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - 0.3 ps
     - 6.5 ps
   * - func
     - fast
     - 266.3 ps
     - 4.6 ps
   * - shift
     - slow
     - 1550.3 ps
     - 20.0 ps
   * - shift
     - fast
     - 1942.9 ps
     - 7.5 ps
   * - capture
     - slow
     - 1550.3 ps
     - 6.5 ps
   * - capture
     - fast
     - 1942.9 ps
     - 4.6 ps

The three worst functional setup paths are link inputs at the slow corner,
each from a verdict ready input into its link's ``held_count[1]`` register:
``verdict0_ready`` at 0.3 ps, ``verdict2_ready`` at 24.0 ps and
``verdict1_ready`` at 29.9 ps. Sign-off finds 27.4 ps on the same path of
stream 0, so the classifier's 380 ps on ``verdict0_ready`` is met with
almost no margin in flat timing. The path passes one hold buffer
(``HB4xp67_ASAP7_75t_R``, 112.7 ps at the slow corner).

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, and you can assert them
without a clock. ``core_rst_n`` is released internally through synchronizers
into registers that reset synchronously, so it must be held low while its
clocks run, for at least four cycles of ``core_clk`` and four cycles of
``fabric_clk``, because the fabric side also samples it.

``fabric_rst_n`` is the bus reset (HRESETn). It takes effect from any pulse,
and its release is timed as an AHB-Lite input (Port budgets). The slave runs
from the second ``fabric_clk`` edge after the release, the first at which a
master reset by the same pin can present an address phase. The two resets
can be asserted and released in any order, at any ratio of the two clock
periods, and neither needs the other.

``fabric_rst_n`` must be the reset of the AHB-Lite master and interconnect
that reach the slave. A master that stays out of reset while the pin is low
loses the transfer that it has open, which ends OKAY without its operation,
and a transfer that it starts in reset ends OKAY with read data 0. The
interface document gives each case by edge.

After ``core_rst_n`` is released, the block initializes every entry, which
takes about 260 core cycles. Descriptor ready stays low until then, and every
entry or timestamp access on the AHB-Lite port gets an ERROR response. The
status words are served without the core and answer OKAY during
initialization. You do not need to time this from outside, because the
classifier only has to wait for ready and software polls the status
register.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Every descriptor in flight is dropped without a verdict.
       ``desc<k>_ready`` and ``verdict<k>_valid`` fall within three cycles
       of the pin falling and stay low until initialization ends. Every
       counter and timestamp returns to zero and every threshold to all
       ones, and the timestamp counter is cleared. An AHB transfer gets
       ERROR, also one already waiting on the core, unless the slave has
       seen its operation finish before it sees the reset, in which case it
       ends OKAY with its data.
       The slave's snapshot is emptied, and status bit 1 (core reset seen)
       is set.
   * - ``fabric_rst_n``
     - The AHB-Lite slave returns to idle, its snapshot is emptied and its
       staged threshold bits are cleared. An operation already handed to the
       core completes there, at most once, and its result is discarded.
       ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the pin's fall,
       as AMBA 5 AHB requires. An entry or timestamp access after the reset
       waits until the slave has flushed its request crossing, so it ends
       with its own result at any ratio of the clock periods. Status bit 1 is cleared.
       Descriptors are not affected.

The classifier must discard its record of outstanding descriptors on all
four streams whenever it applies or sees a core reset. The full table of
outcomes is in the interface document.

Power
-----

The block takes its supply from a bump array on a 50 um grid over its whole
area, with VDD and VSS bumps alternating in both directions. It has no power
ring and no supply pins at its edges. M8 and M9 carry its power grid, and
its signals are routed up to M7, so the chip can route nothing across the
block.

Bump map
~~~~~~~~

The bumps sit at x = 25 + 50i um and y = 25 + 50j um wherever a 16 um
bump lies wholly on the die. On the 491.184 x 204.660 um outline that is i
from 0 to 9 and j from 0 to 3, 40 sites. A site carries VDD when i + j is
even and VSS when it is odd, so each supply has 20 bumps.

============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
y (um)       25     75     125    175    225    275    325    375    425    475
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
175          VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
125          VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
75           VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD
25           VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
============ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The header row gives x in um. Under each 16 um bump the block has a pin on
each of its two M9 straps of that supply, 16 um tall. The block must be
placed with the chip's bump grid on these sites. Sign-off feeds the grid at
three points 5 um apart on each strap under each bump, 120 points for each
supply, as listed in the top's sign-off configuration.

Rail current
~~~~~~~~~~~~

The current is taken at the typical corner's 0.7 V supply. Each figure is
the current into VDD, and the same current leaves by VSS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - load
     - power
     - at the load
     - 1.25 times
   * - functional, workload run (recording runs of t12 and p13)
     - 139.2 mW
     - 199 mA
     - 249 mA
   * - shift (t12 and p13 checks)
     - 27.9 mW
     - 39.9 mA
     - 49.9 mA

The functional figure counts each of the 20 SRAMs at 5 mW, 100 mW in all,
over the 4,000 cycles in which the workload runs at full rate. Of the
functional power, each partition draws 27.42 mW (20.2 mW of it in its four
SRAMs) and the top's own four SRAMs 20.0 mW. The top's recording run of t12
counts each partition at the figure of the partition's recording run of
p13. Spread over the 20 bumps of a supply, the functional current is about
9.9 mA a bump.

IR drop
~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times the higher of the
functional and shift loads. Static drop is linear in the load, so this is
2.4% at the load. The drops of the two levels add, and the 2.4% is shared as
1.8% in the top and 0.6% in a partition. That split gives the whole budget to the block, from its bumps to its
cells, and leaves none of it to the chip. Any drop above the bumps belongs
to the chip and must be covered by the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - static drop at the load
     - top VDD
     - top VSS
     - partition VDD
     - partition VSS
   * - functional (recording runs of t12 and p13)
     - 1.105%
     - 0.896%
     - 0.322%
     - 0.265%
   * - share
     - 1.8%
     - 1.8%
     - 0.6%
     - 0.6%

The shift and capture guide gives the drop in shift.

Test interface
--------------

``test_mode`` is static within each mode. It is low in functional mode and
high in shift and capture. The clock muxes that it drives are not
glitch-free. You should change it only while ``core_clk`` and ``fabric_clk``
are stopped, and apply both resets after you return to functional mode.
Keep ``test_clk`` running for at least two cycles with ``test_mode`` low
before you raise it, so that the divider starts from its cleared state and
phase 0 rises first.

In test mode the block divides ``test_clk`` into four shift phases and
forwards phase 0 on ``test_phase0_out``. Time the scan ports from that pin.
``scan_en`` may change only between a rising edge of phase 3 and the next
rising edge of phase 0. Timing narrows that to the first 700 ps after
phase 3's edge at the registers. ``make scan-en-window`` on runs p13 and
t12 allows 731.8 ps at the slow corner and 1499.1 ps at the fast one, and
the shift and capture guide gives the table and the endpoints that set it.
Each chain is launched and captured 5 ns from its own phase.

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

The chains, their lengths and polarity, the phase arrivals and the shift
power are given in the shift and capture guide.

Neighbours
----------

The block assumes the following of what surrounds it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - assumption
   * - packet classifier
     - It abuts the south edge with the same pin order, so the pins meet
       without routing between the blocks. It launches every descriptor
       input and verdict ready from a register and captures every
       descriptor ready and verdict output in a register, within 380 ps
       outside the block each way. It runs on ``core_clk`` from a tree
       balanced to the block's insertion delay. It keeps the valid and
       ready handshake of the interface document on every link, and it
       drops its record of outstanding descriptors on every core reset.
   * - AHB-Lite fabric
     - It connects on the west edge, runs on ``fabric_clk`` and meets each
       AHB-Lite port and ``fabric_rst_n`` within 1.0 ns outside the block.
       Only one master reaches the block at a time, or the masters take
       turns around multi-word reads and threshold writes.
   * - chip power
     - The bump grid lies on the block's 40 sites, and the chip's own drop
       above the bumps fits its own budget.
   * - chip routing
     - Nothing is routed over the block, whose signals use up to M7 and its
       grid M8 and M9.
   * - chip clocks and resets
     - The three clocks and two resets reach the west edge, and ``core_clk``
       and ``fabric_clk`` can be stopped for a change of ``test_mode``.
   * - tester
     - It drives and strobes the scan ports 5 ns from each chain's phase and
       changes ``scan_en`` only in the window given above.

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

South edge
~~~~~~~~~~

The south pin order is written from the classifier's port list at RTL freeze
and is handed over with the block. Both blocks use the same order, so the
abutting pins meet without routing between them. The block meets the
classifier at 380 ps each way, as the Targets section of the specification
gives.

The classifier orders its ports field by field. Within a field, every bit
is bit-sliced across the four streams, stream 0 to stream 3 side by side,
so no partition sits over its own stream's pins. The descriptor fields come
first, then the verdict fields, west to east. The committed order is
``constraints/ure_top_pin_order.txt``, written by ``scripts/pin_order.py``
from the field tables of the interface document, and ``make pin-order``
compares the committed file with its generator.

============== ===================== ================ ==============
link           field                 bits             positions
============== ===================== ================ ==============
descriptor     valid                 \-               0 to 3
descriptor     ready                 \-               4 to 7
descriptor     length                15:0             8 to 71
descriptor     slice                 25:16            72 to 111
descriptor     session               33:26            112 to 143
descriptor     rating group          41:34            144 to 175
descriptor     flow                  50:42            176 to 211
descriptor     tag                   63:51            212 to 263
verdict        valid                 \-               264 to 267
verdict        ready                 \-               268 to 271
verdict        forwarded             0                272 to 275
verdict        session over          1                276 to 279
verdict        slice over            2                280 to 283
verdict        tag                   15:3             284 to 335
verdict        length                31:16            336 to 399
============== ===================== ================ ==============

Bit b of a field of stream k is at the field's first position plus
4 (b - lowest bit) + k. The layout spreads the 400 pins evenly on M5 from
x = 2.0 um to 489.184 um, 2 um in from each end of the edge and about
1.22 um apart, each snapped to the track grid. The table below gives every
pin's layer and the x of its center, at y = 0.042 um. It is generated from
the top's layout of release 1.4 (run t12) by ``make pin-table``, as is the
west edge's table.

.. include:: ure_top_pins_south.inc

West edge
~~~~~~~~~

The block sets its west order. From south to north, the scan pins come
first as ``scan_in`` and ``scan_out`` pairs by chain, beside the strip. The
clocks, resets and test controls follow in the middle, and AHB-Lite takes
the north end, with the write and read data paired by bit. The layout
spreads the 179 pins evenly on M4 from y = 2.0 um to 202.660 um, about
1.13 um apart. The table gives every pin's layer and the y of its center,
at x = 0.042 um.

.. include:: ure_top_pins_west.inc

Hand-off views
--------------

``make handoff`` writes every view of both levels from their final
databases into ``build/handoff/ure_top`` and ``build/handoff/ure_partition``,
and ``make handoff-check`` reads them back. The LEF and Liberty views of
both levels are also kept in ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the top with the partition cell placed four times, and the partition
   * - LEF
     - abstract of each level, with its pins and obstructions
   * - Liberty
     - timing view of each level at the slow, typical and fast corners,
       each written in a session of its own
   * - netlist
     - Verilog netlist of the top and of the partition, scan included
   * - SPEF
     - parasitics of the routed top and partition, one file for each corner
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``capture``)
   * - clock latency
     - the mean insertion delay of each clock at each corner, without the
       driving cell (Clocks)
   * - pin order
     - the south edge order file, ``constraints/ure_top_pin_order.txt``
   * - shift results
     - shift-mode timing and IR drop, in the shift and capture guide

The views of release 1.4 come from runs p13 and t12, and ``views/ure_top``
holds the top's views of run t12.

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

Poll status word 0 until bit 0 reads 1. The status words answer OKAY
during initialization, while every entry or timestamp access gets ERROR
until it has ended. Then write 0x2 to
status word 0 to clear the core-reset-seen bit. If you later find that bit
set, a core reset has returned every counter to zero and every threshold to
all ones, and the thresholds must be written again.

Reading a counter
~~~~~~~~~~~~~~~~~

Read word 0 of the entry, then words 1, 2 and 3. The read of word 0 takes
the whole entry into a snapshot, and the later words come from it, so the
fields agree with each other. The slave has one snapshot, so no other entry
read may come between these reads. If several masters can reach the block,
they must take turns.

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

Changes in release 1.4
----------------------

Release 1.4 gives each partition 12 slice request credits and times
``fabric_rst_n`` as an AHB-Lite input. Both levels are laid out afresh from
the released RTL with the patches of releases 1.1, 1.3 and 1.4 (runs p13
and t12, run record "Slice request credits and the bus reset budget"). For
the chip the changes are these:

- Each partition has 12 slice request credits, and the crossbar queues up
  to 12 requests of each partition, where release 1.3 had two of each. A
  stream whose window has room no longer waits for a credit when its
  requests lose grants at a busy bank. The change is inside the block, and
  the ports, link protocols and registers are those of release 1.3.
- ``fabric_rst_n`` is an AHB-Lite input of ``fabric_clk`` with the 1.0 ns
  budget (Port budgets), and the top's Liberty views give it setup and hold
  arcs to ``fabric_clk``. Release 1.3 bounded it only by a maximum delay
  that referred to no clock.
- The south strip is 30 um high instead of 25 um, to make room for the
  crossbar's queues. The die is 491.184 x 204.660 um (100,526 um2), against
  478.872 x 199.530 um (95,549 um2) in release 1.3. The specification
  derives both (Floorplan, South strip). The partition keeps its
  95.148 x 174.420 um outline, and its views are those of its new layout.
- Every pin keeps its edge and its place in the order, and the south edge
  keeps the classifier's order. The pin coordinates changed, because both
  edges are longer, and the tables under Pins are generated from run t12.
- The bump grid keeps its 50 um pitch and its origin. The wider die holds
  ten columns of bumps instead of nine, 40 sites in all, 20 for each supply
  (Bump map).
- The top's own chains hold 564 flops (chains 32 to 35) and 563 flops
  (chains 36 to 39), 4,508 in all, and each partition's chains 3 and 7 hold
  816 flops and the others 815. The three slave flops with an asynchronous
  set or clear are on chains 32, 33 and 34. Chains 36 to 39 invert, and
  chains 33 and 35 no longer do. The order of the flops inside every chain
  changed, so patterns written for release 1.3 must be generated again
  (shift and capture guide, Scan chains).
- The tester's ``scan_en`` window is the first 700 ps after phase 3's edge,
  where release 1.3 allowed 1000 ps (Test interface).
- The insertion delays, the skew, the flat timing, the rail current and the
  IR drop are those of the new layouts, as this guide gives them.
- Release 1.3's separate views of the ECO's top (``views/ure_top_eco``) are
  not delivered with release 1.4. ``views/ure_top`` holds the top's views of
  run t12.

Changes in release 1.3
----------------------

Release 1.3 changes the AHB-Lite slave's reset by an ECO on the layout of
release 1.2 (run t10 as rebuilt, ECO run r1, ``runs/eco_ahb_ready.rst``).
For the chip the changes are these:

- ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the fall of
  ``fabric_rst_n``, where release 1.2 held ``ahb_hreadyout`` low until the
  third edge after the pin rose. Both ports now come straight from
  registers, with no gate between a reset and the port.
- The slave runs from the second ``fabric_clk`` edge after the pin rises
  (N+2 with the pin released just after edge N), which is the first edge at
  which a master reset by the same pin can present an address phase. An
  address phase at N+2 or later is served as usual. Release 1.2 took its
  first address phase at N+4 and answered one taken at N+1 or N+2 with
  ERROR. That ERROR is gone with the window.
- ``fabric_rst_n`` is now specified as released just after an edge within
  1.0 ns, as the AHB-Lite inputs are, because the slave samples it at the
  next edge.
- Pins, pin order and the 579 signal pins are those of release 1.2, and
  the outline and every released cell but the ECO's own are in place (the
  frozen check of the sign-off). The ECO's top views are in
  ``views/ure_top_eco``.
- Every flop of the slave is now on a chain. The reset flag and the ready
  and response registers sit behind scan multiplexers, and the tester no
  longer pulses ``fabric_rst_n`` before the first pattern (shift and
  capture guide).

Changes in release 1.2
----------------------

Release 1.2 recovers area on the design of release 1.1. Its RTL and
testbench are those of release 1.1, and its functional behaviour, resets,
registers and scan protocol are unchanged against release 1.1. Both levels
are laid out anew (runs p12 and t10). For the chip the changes are these:

- The die is 478.872 x 199.530 um (95,549 um2), 7.7% smaller than the
  498.312 x 207.630 um (103,465 um2) of release 1.1. The partition measures
  95.148 x 174.420 um, against 91.908 x 182.520 um. The specification
  derives both (Floorplan).
- Every pin is on the same edge and in the same order as before, and the
  south edge keeps the classifier's order. The pin coordinates changed,
  because both edges are shorter. The tables under Pins are regenerated from
  the release 1.2 layout.
- The bump grid keeps its 50 um pitch and its origin, but the shorter south
  edge holds nine columns of bumps instead of ten, 36 sites in all (Bump
  map).
- The partition's views changed with its outline, pins and timing, and the
  top's views are written from the release 1.2 top. Release 1.1's separate
  views of the ECO's top are not delivered with release 1.2.
- Every chain keeps its scan ports and phase, each partition chain its 815
  flops and each chain of the top 369 or 370 flops. The order of the flops
  inside every chain changed (shift and capture guide, Scan chains), so
  patterns written for release 1.1 must be generated again.
- The insertion delays, the ``scan_en`` window, the rail current and the IR
  drop are those of the new layout, as this guide gives them.

Changes in release 1.1
----------------------

Release 1.1 changes the AHB-Lite slave's fabric reset by an ECO on the
released layout (run e1, ``runs/eco_fabric_reset.rst``). For the chip the
changes are these:

- ``fabric_rst_n`` takes effect from any pulse and holds ``ahb_hreadyout``
  low from its fall, and it must be the reset of the AHB-Lite master and
  interconnect (see Resets). A transfer after a fabric reset ends with its
  own result or with ERROR at any ratio of the two clock periods, so you
  can run the core clock slowly, for example at bring-up, while the fabric
  runs at speed.
- Where another slave or the default slave drives HREADY while the reset is
  released, an address phase to this block taken at the first or second
  edge after the pin rises gets a two-cycle ERROR.
- Ports, pins, pin order, outline and the clock tree did not move, and the
  frozen check of the sign-off holds every released cell in its place. The
  ECO's views were in ``views/ure_top_eco`` at the ``release-1.1`` tag;
  from release 1.2 the views in ``views/ure_top`` are those of the top laid
  out from the 1.1 sources.
- Three flops of the slave are no longer scan flops, and the top's chains
  changed length by one flop or less (shift and capture guide).

The AHB-Lite ports' worst slack in functional mode, from the layout tool's
timing of both final layouts with the same script:

=============== ===================== ===================== ===================== =====================
corner          inputs, setup         inputs, hold          outputs, setup        outputs, hold
=============== ===================== ===================== ===================== =====================
slow            +60.3 to +87.8 ps     +178.5 to +114.7 ps   +196.0 to +190.1 ps   +198.0 to +209.4 ps
fast            +492.0 to +494.9 ps   +98.4 to +65.6 ps     +519.8 to +513.9 ps   +128.5 to +134.0 ps
=============== ===================== ===================== ===================== =====================

Each cell gives release 1.0 (run t8) and then release 1.1 (run e1).

Known limits
------------

A clear or threshold write of a flow, rating-group or session entry waits
until the owning stream's window has drained. While that stream's
``verdict<k>_ready`` is held low the window cannot drain, so the transfer
waits with ``ahb_hreadyout`` low and holds the AHB-Lite bus for every master.
Avoid such writes to a stream whose verdict consumer is stopped. Reads and
slice writes do not wait on a verdict link.

Each slice bank takes one request every two cycles, so the block reaches
two descriptors per cycle only while every bank takes a request in every
two-cycle slot, as it does when the four streams use four different banks
in each slot. When every stream sends to one bank, the block carries 0.5
descriptors per cycle. With uniformly random slices the rate falls between
these two. The crossbar offers each bank a partition's oldest request for
that bank, so a request that waits for a busy bank does not hold up the
stream's requests for other banks. The testbench's random run measures the
rate, and its contention run carries two streams on random slices at 0.5
descriptors per cycle each.

A session within the lengths in flight of its threshold makes its stream
wait at the gate until older verdicts decide it, which slows only that
stream. Each partition-level clear or threshold write stops its stream until
the window has drained, and each AHB read of an entry costs its stream at
most one descriptor slot.
