Purslane-URE specification
==========================

Purslane-URE is the usage rollup engine for one direction of the 5G
user-plane accelerator. It takes four descriptor streams from the packet
classifier and counts bytes and packets for every descriptor at four levels:
flow, rating group, session and slice. Each descriptor gets exactly one
verdict on its own stream, in arrival order. A descriptor is forwarded only
when neither its session nor its slice is over threshold, and then all four
counters move together. Otherwise none of them moves.

Read this document alongside the interface document, which gives the ports,
the registers and the outcome wherever two requests meet.

The block is built in ASAP7 for a core clock of 1.06 GHz at the slow corner
(SS, 0.63 V, 100 C). Figures marked as estimates are planning figures. The
measured ones are recorded in ``runs/``.

Levels
------

The block is built as two levels. The partition is hardened once and placed
four times, one instance for each descriptor stream.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - instances
     - contents
   * - ``ure_partition``
     - ``u_part0`` to ``u_part3``, west to east
     - intake and in-flight window, the flow, rating-group and session
       counter levels in four SRAMs, the session threshold gate, the
       over-slice filter and the ordered commit
   * - ``ure_top``
     - one
     - south link registers, slice request crossbar, four slice banks, AHB-Lite
       slave, maintenance controller, clocking and test, reset synchronizers

A partition holds 512 flow, 256 rating-group and 256 session entries for its
own stream, in four 256x128 single-port SRAMs. Flow entries are split over
two SRAMs by flow bit 8. Sessions are sharded by stream, so a partition never
touches another partition's entries. Only the 1,024 slice entries are shared.
They sit in the top in four banks of 256, interleaved by slice bits 1:0.

The block holds about 113,000 placed cells and 20 SRAMs (estimate), of which
about 24,000 cells are in each partition and 17,000 in the top's own logic.

Partition pipeline
------------------

Every partition SRAM is read at odd edges of the core clock and written at
even ones. One SRAM therefore serves one read and one write every two cycles,
and a partition takes at most one descriptor every two cycles. The register
``slot_odd`` gives the parity. The core reset clears it in every partition
and in the top, and it toggles every cycle, so every unit agrees on it. The
slice banks use the opposite parity and read at even edges.

The table follows one descriptor whose slice bank is free. Edge 1 is the
edge that accepts the descriptor at the pin, and it is always odd.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - edge
     - unit
     - action
   * - 1
     - top ingress
     - the south pin register captures the descriptor
   * - 2
     - intake
     - the partition registers the descriptor, allocates a window slot and
       matches its three indices against the window
   * - 3
     - counter levels
     - flow, rating-group and session SRAMs are read
   * - 4
     - counter levels
     - read data is registered as the base of every level without a
       predecessor
   * - 5
     - session gate
     - pending lengths are folded, and the lowest and highest counts are
       registered
   * - 6
     - session gate
     - threshold compare and filter lookup, slice request registered at the
       partition port
   * - 7
     - crossbar
     - request granted and registered at the bank
   * - 8
     - slice bank
     - slice entry read
   * - 9
     - slice bank
     - read data registered
   * - 10
     - slice bank
     - forward-select, add and threshold compare, result and response
       registered, SRAM write at edge 11
   * - 11
     - partition
     - slice response registered from the bank's lane
   * - 12
     - ordered commit
     - results and verdict registered, SRAM writes at edge 14
   * - 13
     - top egress
     - verdict registered at the south pin

The ingress accepts a descriptor only in a cycle that lines it up with the
read parity, and only when the partition can take it, so an accepted
descriptor never waits in a queue. The verdict is registered at the pin at
edge 13 and is first seen valid at edge 14. This is the round trip of 13
cycles that the interface document gives for a free slice bank, within the
limit of 15. Each grant that a request loses at a contended bank adds two
cycles, and a descriptor held at the session gate adds the time it waits
there.

In-flight window
----------------

The window holds ``WINDOW`` entries (W below). An entry is allocated when the
descriptor is registered in the partition at edge 2 and freed after its last
SRAM write at edge 14. Its slot can be allocated again at edge 16, so each
entry carries one descriptor every 14 cycles at best. With the intake limit
of one descriptor every two cycles, a stream sustains

.. math::

   \text{rate} = \min\left(\frac{W}{14},\ 0.5\right) \text{ descriptors per cycle.}

The window may hold 6 to 12 entries, but below 7 the rate is lost. W = 6
gives 0.43 per stream and 1.71 per cycle for the block, against the workload
target of 1.995. W = 7 just reaches 0.5, but then any delay to a commit costs
rate at once. With W = 8 an entry may stay up to 16 cycles with no loss,
which absorbs one lost grant at a contended bank. The window is therefore set
between 8 and 12. Every entry adds a compare to the intake match, a length to
the gate's carry-save fold and three 128-bit bases, so within that range the
value is the one whose partition comes nearest the estimated 24,000 cells.

``WINDOW`` is a parameter of ``ure_partition`` and stands at 12. Trial
synthesis and placement at 8, 10 and 12 gave the cell counts in the window
size record of ``runs/``. At 12 the placed partition holds about 24,100
cells, the nearest to the estimate, and still meets the clock after
placement. With 12 entries an entry may stay up to 24 cycles before the
stream loses rate. The slot number on the slice request is 4 bits wide,
which covers every value in the range.

Predecessor links and forwarding
--------------------------------

At intake the entry's flow, rating-group and session indices are compared
with those of every valid entry in the window, all in one cycle. This is the
single-cycle fully associative match of the first-level translation buffer in
the thesis on embedded processor memory management unit design, section 3.2
(microarchitecture), where the page address is compared with every valid
entry's tag at once. Here several entries can hit, and the youngest older one
at each level becomes the entry's predecessor at that level.

An entry without a predecessor takes its base from its own SRAM read. An
entry with a predecessor never uses its own SRAM read at that level, because
that read can come before the predecessor's write. It takes the predecessor's
result from the commit bus in the cycle the predecessor commits, or from the
write register if the predecessor has committed and not yet written. A
predecessor stays in the window until its write, so every link points at a
live entry. Descriptors to one counter therefore see each other at any
spacing, back-to-back included. Note that a dropped predecessor passes on its
unchanged base.

The slice level is forwarded in the bank instead, as described under the top.

Session threshold gate
----------------------

The gate decides a descriptor's session without waiting for older verdicts in
the common case. It works from two bounds on the session's byte count before
the descriptor. The older entries of the same session are found by the intake
match.

- The lowest count is the session's latest committed value plus the lengths
  of older uncommitted entries whose slice verdict has come back forwarded.
- The highest count adds the lengths of older entries that passed the gate
  and have no verdict yet.

Older entries that were dropped, at the gate or by their slice, add nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bounds
     - outcome
   * - highest count below the threshold
     - session not over, the descriptor goes on to the filter and the slice
       request
   * - lowest count at or above the threshold
     - session over, the descriptor is dropped at the gate and sends no slice
       request
   * - otherwise
     - the descriptor waits at the gate, with every descriptor behind it on
       the stream, until older entries commit and the bounds decide

A session far from its threshold is always decided at once. A session within
the lengths in flight of its threshold slows only its own stream.

Each bound is the sum of the base and up to W - 1 lengths. The addends are
reduced in carry-save form to two vectors, which one 49-bit prefix adder then
adds, and the two sums are registered at edge 5. This is the structure of the
address adders in the thesis on microprocessor address generation unit
design. Its section 3.2 (the linear address correction circuit) reduces four
address parts with two levels of 3:2 carry-save adders and feeds two adders
in parallel, as the gate does for its two bounds. Its chapter 4 compares two
adders and chooses a Kogge-Stone prefix adder. The lengths are 16 bits wide,
and the 11 lengths at W = 12 sum to less than 2^20, so the carry-save tree
spans only the low 20 bits and the base passes above it.

A sum of 2^48 or more sets the adder's carry out, and the gate takes it as a
count at or above every threshold. A byte count saturates at all ones, and a
count of all ones is over even for a threshold of all ones, so a sum that
reaches the carry could never pass. Without the 49th bit, a session at
0xFFFF_FFFF_FF00 with 1,024 bytes pending would wrap to 0x300 and pass.

The gate also stalls while the partition has no slice request credit. The
partition has as many credits as the largest window has entries, so this
stall never holds up a stream whose window has room (Crossbar).

Over-slice filter
-----------------

Each partition keeps a small fully associative filter of slices that a bank
response has reported over threshold. A descriptor that passes the session
gate but whose slice is in the filter is dropped at the gate and sends no
slice request. It is never pending, so it never widens the session bounds of
the descriptors behind it. Without the filter, a session just below its
threshold whose descriptors all go to an over slice would make each
descriptor wait for the verdict of the one before it, and the stream would
fall to about one descriptor every 8 cycles.

Descriptor traffic only raises a slice's count, so a slice that is over stays
over until an AHB clear or threshold write. The filter's depth affects only
throughput, because a slice that is not in it is decided by its bank.

Every slice clear or threshold write is wrapped in a filter hold. Before the
operation enters its bank, the maintenance controller raises
``mnt_filter_hold`` to every partition. Each partition empties its filter at
once and takes no insertion while the hold is high. The controller drops the
hold only when the bank has committed the operation and every response that
the bank sent before it has arrived. A partition takes an over response into
its filter one edge after it registers the response and samples the hold at
that edge, so the hold falls no earlier than the second edge after the bank
registered the last response that it sent before the operation. A response
that left the bank before a clear would otherwise put the slice back into an
emptied filter, and the slice would stay blocked after the clear.

Three cycles after the hold rises, every descriptor that met the old filter
has its request in the crossbar. The crossbar then tags every request that
waits in its queues, and the operation takes its bank's slot only when no
tagged request for that bank is left. Without this, a clear could overtake
an older request of a stream whose younger descriptor the filter had
already dropped, and that stream would see the clear both before and after
the same point. A queue holds up to 12 requests, and each bank grants round
robin over the four partitions at one grant every two cycles, so a
partition's tagged requests for one bank are granted within 12 rounds of 8
cycles, and the operation waits at most 96 cycles.

Ordered commit
--------------

The commit retires the oldest entry only, once its verdict is known. The
verdict is known at the gate for a descriptor dropped there, and from the
slice response otherwise. A forwarded descriptor's result at each partition
level is its base plus its increment: bytes plus the length (saturating at
all ones), packets plus one, and for the flow and rating-group entries the
timestamp of the commit cycle. The add and the forward-select into the next
entry fit in one cycle, so back-to-back updates see each other. A dropped
descriptor's result is its unchanged base, and it writes nothing.

The commit also forms the verdict. Bit 1 is computed from the session's final
base, the committed count just before this descriptor, with the rule in the
interface document. That base lies between the gate's two bounds, so the
verdict agrees with the gate and never depends on the filter or on when the
gate decided. Bit 2 is 0 whenever bit 1 is 1.

The verdict leaves the partition at the same commit. The partition raises
``verdict_valid`` at an even edge only if ``verdict_ready`` was high in the
cycle before. When the verdict link is held, the stream's commits stop after
at most two more verdicts, and intake stops once the window is full.

Top
---

Link registers
~~~~~~~~~~~~~~

Every descriptor and verdict pin is registered in the south strip beside its
pin, so no pin sees combinational logic and no ready depends on a valid.
Descriptor ready is computed one cycle ahead from the partition's
``desc_ready``, which already accounts for the read parity and the
partition's room. Each verdict link has a two-entry skid buffer, so verdict
backpressure reaches the commit one cycle late and no verdict is lost. From
the strip, each stream's buses reach its partition's south pins in one cycle.

Crossbar
~~~~~~~~

Each partition starts with 12 request credits and spends one on each slice
request. The crossbar queues up to 12 requests of each partition, as many as
the largest window has entries, and keeps their age order, one bit for each
pair of entries. It offers each bank the partition's oldest request for that
bank, and it offers an incoming request at once only when no held request of
that partition targets its bank. It grants each bank at odd edges, round
robin over the partitions, one request every two cycles. A request that
loses waits for the bank's next slot. Nothing is dropped and no request
overwrites another.

A credit returns a cycle after its request's grant. Up to four requests of
one partition can leave at one odd edge, one for each bank, and their
credits then return one per cycle. A partition never has more requests out
than its window has entries, so the credits never stall a stream whose
window has room. A stream whose requests each lose k grants sustains

.. math::

   \text{rate} = \min\left(\frac{W}{14 + 2k},\ 0.5\right) \text{ descriptors per cycle.}

Slice banks
~~~~~~~~~~~

Each bank is one 256x128 SRAM with its own pipeline. It reads at an even
edge, registers the data, forward-selects, adds and compares in one cycle,
and writes at the next odd edge. A request granted two cycles after another
to the same bank reads before the earlier one has written, so the bank
forwards the result of the request just before it. One level of forwarding
is enough, because the request two grants back has written before the read.
Back-to-back requests to one slice therefore see each other from any stream.
The response carries the slot, whether the slice counted the descriptor, and
whether the slice is over after it, and goes back on the requesting
partition's lane for that bank. Each bank has its own lane into every
partition, so up to four responses can arrive in one cycle, and none is
refused.

AHB-Lite slave and the clock crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``fabric_clk`` and answers the register map of the
interface document. A request crosses into the core domain through a request
and busy handshake with held data. The slave raises the request with the
operation held stable. The core raises busy when it takes the request, and
drops it only when the operation is done and it sees the request low.
``core_rst_n`` is also synchronized into the fabric domain, which ends a
waiting transfer with ERROR as soon as a core reset is seen.

From the fall of ``fabric_rst_n``, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY. With the pin released just after edge N, the slave runs
from edge N+2. The interface document gives the outcome at each edge (Fabric
reset at the port). A request cut by the reset can still be in the core's
synchronizer, or taken there with its busy not yet seen, for as long as the
core clock is slow, so the slave settles by a flush handshake:

=============== ============================================================
signal          rule
=============== ============================================================
``core_flush``  slave, set by the fabric reset unless the reset finds the
                drop phase running, cleared when the acknowledge is seen
                high
``flush_ack``   controller, ``flush_seen & ~request_seen & idle`` at each
                core edge, cleared by the core reset
``settled``     slave, set once the acknowledge is seen low after the flush
                fell, cleared by the fabric reset
=============== ============================================================

The flush and request synchronizers of the controller have one depth and
one clock, so an acknowledge means that the controller sampled the request
low at the edge at which it sampled the flush high. Any request from before
the reset is then either gone or taken and finished, because the controller
acknowledges only while idle. The slave requests again only once it has seen
the acknowledge fall, which happens only when the controller has seen the
flush low, so no acknowledge is left in flight. A reset that finds the drop
phase running leaves it running, because a flush raised again at once could
still be in the controller's synchronizer when the acknowledge of the last
one falls, and its late acknowledge would answer a later flush. The message
model checks this without any bound on the ratio of the two clock periods
(see the model document).

An address phase taken while the slave is in reset, which happens only with
a master that the pin does not reset, ends OKAY at the next edge with read
data 0, and nothing is done.

``core_clk`` and ``fabric_clk`` are asynchronous. Every signal between them
passes through ``ure_sync`` or is held data qualified by a synchronized
handshake.

Maintenance controller
~~~~~~~~~~~~~~~~~~~~~~

The maintenance controller sits in the west column on the core clock and
carries out each AHB operation on its partition or bank.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - operation
     - level
     - sequence
   * - read
     - flow, rating group, session
     - takes one free read slot of the owning partition and returns four
       beats on ``mnt_rdata``, so the stream loses at most one descriptor slot
   * - read
     - slice
     - takes one free read slot of the bank
   * - clear, threshold write
     - flow, rating group, session
     - stops intake of the owning partition, waits until every descriptor it
       has given a ready for has reached the window or the ready has lapsed,
       then waits for an empty window, writes the entry and resumes
   * - clear, threshold write
     - slice
     - raises the filter hold, enters the bank's own request stream, where it
       is ordered with the slice requests, and keeps the hold as described
       under the over-slice filter

The first wait of a partition-level write matters because a descriptor can be
accepted at the pin while the window is still empty. Without it, that
descriptor would enter after the write and later write its old base back over
the cleared entry. A partition-level write can wait for as long as the
stream's verdict link is held, because the window cannot drain.

The maintenance fields ``mnt_op``, ``mnt_level``, ``mnt_index``,
``mnt_threshold`` and ``mnt_filter_hold`` are driven on one set of nets to all
four partitions, since only one operation is in progress at a time. Each
partition has its own handshake and read data.

Initialization and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

After the core reset is released, every partition and bank writes all 256
addresses of each of its SRAMs, one address per cycle since nothing reads
during initialization, with counters and timestamps zero and thresholds all
ones. Each partition then raises ``mnt_init_done``. This takes about 260
cycles. Descriptor ready stays low and entry and timestamp accesses get
ERROR until every partition and bank has finished, and status bit 0 then
reads 1. The status words are served without the core and never get that
ERROR. The 48-bit
timestamp counter is cleared by the core reset.

Both resets can be asserted at any time. ``core_rst_n`` is released inside
through synchronizers. ``fabric_rst_n`` is the AHB-Lite bus reset and is
released just after an edge of ``fabric_clk``, timed as an AHB-Lite input.
Every register has a synchronous reset except the slave's reset flag and its
ready and response registers, which ``fabric_rst_n`` sets or clears at once.
No ASAP7 scan flop has an asynchronous set or clear, so these three sit
behind scan multiplexers (shift and capture guide). The outcome of each reset
alone, in mid-traffic and in the first cycle after it ends, is given in the
interface document.

Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.943 ns
     - every functional register except the AHB-Lite slave
   * - ``fabric_clk``
     - 2.0 ns
     - AHB-Lite slave, asynchronous to the core
   * - ``test_clk``
     - 2.5 ns
     - divided into the four shift phases in test mode
   * - ``test_phase0`` to ``test_phase3``
     - 10 ns
     - generated, each rising 2.5 ns after the one before

Four core domains leave the clock root in the west column. Each has a clock
mux (``ure_clock_mux``) that selects ``core_clk`` when ``test_mode`` is low
and its own phase when it is high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - domain
     - functional clock
     - test clock
     - registers
   * - 0
     - ``core_clk``
     - ``test_phase0``
     - the top's own core registers and ``u_part0``
   * - 1 to 3
     - ``core_clk``
     - ``test_phase1`` to ``test_phase3``
     - ``u_part1`` to ``u_part3``
   * - fabric
     - ``fabric_clk``
     - ``test_phase0``
     - AHB-Lite slave

The stagger of the phases limits the shift current that flows at one time.
A two-flop Johnson counter on ``test_clk`` makes the phases. It is held
cleared while ``test_mode`` is low, so phase 0 always rises first and every
capture pulses the phases in the order 0, 1, 2, 3. Its two flops are the
only ones without scan. ``test_phase0_out`` carries phase 0 to the tester,
and the scan ports are timed 5 ns from their own chain's phase. ``scan_en``
may change only between a rising edge of phase 3 and the next rising edge of
phase 0, and the tester changes it within the part of that window that the
timing of the layout allows, which the shift and capture guide gives for
the current release. Capture is a slow capture on the phases.

Each level has eight chains, stitched by location after the first global
placement, balanced within 5% and brought to their own scan pins. Once the
clock tree is built, each chain keeps its flops but visits them clock leaf
by clock leaf, so that few shift links join two leaves and need a hold
buffer. No chain leaves its level, so no chain crosses phases and no lockup
latch is needed. Functional paths between a partition and the top do cross
phases in shift and capture. The 2.5 ns stagger leaves them at least 2.5 ns
of setup margin and of hold margin.

Clock gates are instantiated only through ``ure_clock_gate``, around the
kit's integrated clock gate, with its test enable on ``scan_en``. Each SRAM
wrapper holds its chip enable low while ``scan_en`` is high, so the SRAMs stay
quiet in shift.

The four domains are separate trees below their muxes, and the tree builder
balances each one alone. Every domain is therefore built to one target
latency at its registers, which counts the partitions' own insertion delay
from their timing views, and the shorter domains are padded to it. As an
example, ``u_part3``'s clock pin lies about 390 um from the root. With about
180 ps of wire and 250 to 300 ps inside the partition, its registers would
otherwise be clocked about 155 ps after the top's (estimate). The project's
flat skew and phase-offset scripts run at both corners right after clock tree
synthesis, before routing.

SRAM clock pins hang on the register tree, not on a tree of their own, and
each SRAM's input registers sit beside its pins on the same leaf. The four
slice banks alone have 552 SRAM inputs with a 50 ps hold requirement. At
about five hold buffers each, that would be 8% of the top's own cell area
(estimate), so these inputs must need few buffers. Hold-buffer area is
reported for each level after clock tree synthesis and again after routing.

Floorplan
---------

The outline is derived from the synthesized netlist by the floorplan
equation below, so it follows the cell area that the layout flow leaves. The
figures below are those of release 1.2. The partition's are measured on the
routed partition of run p12, which ``runs/`` records, and the die follows
from that partition's outline.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - partition standard cells
     - 26,661 cells, 4,525.1 um2 with taps, tree and hold buffers (p12)
   * - partition SRAMs
     - 4 x 16.72 x 84.0 um = 5,618 um2
   * - partition outline
     - 95.148 x 174.420 um, 16,596 um2
   * - partition utilization
     - 53.87% of 8,400.6 um2 of rows (p12)
   * - slice banks
     - 4 x 16.72 x 84.0 um
   * - die
     - 478.872 x 199.530 um, 95,549 um2, 2.4:1, south edge long
   * - south pins
     - 4 x 66 descriptor and 4 x 34 verdict signals, 400 in all
   * - west pins
     - 179 AHB-Lite, scan, test, clock and reset signals


The four partitions sit in one row above the south strip, from west to east
``u_part0``, ``u_part1``, the bank column, ``u_part2`` and ``u_part3``.
``u_part2`` and ``u_part3`` are mirrored (MY), so that the edge of every
partition that faces the bank column is the same edge of the hardened block.
Every channel between neighbouring partitions, or between a partition and the
bank column, is at most 12 um wide. The west column, 12 um wide, holds the
AHB-Lite slave, the maintenance controller, the reset synchronizers and the
clock root.

Partition
~~~~~~~~~

Each partition has its four SRAMs side by side along its north edge, in two
pairs whose pin edges face a shared pin channel. The SRAMs are turned (R180
and MX), so that their clock, enable and address pins lie at their south
ends, 2 um above the rows, and each SRAM's clock buffer stands in the top
row under its clock pin. The band of SRAMs and their 2 um halo is 86.13 um
(319 rows) high and holds no rows, since rows in the channels would be under
14 um wide inside the SRAMs' halo and get no tap.

The die is 2.4 times as wide as it is tall, and its height is the strip plus
a partition, so the partition's width and height trade against the die's.
The partition width w that gives the smallest die solves

.. math::

   4 w + 98 = 2.4 \left(86.13 + \frac{R}{w} + 25\right)

Here R is the row area at 54% utilization, 98 um is the width of the west
column, four channels and a bank column of two SRAMs and a spine, 86.13 um
is the SRAM band and 25 um is the strip. With the 8,400.6 um2 of rows
derived below, w is 95.1 um, or 95.148 um in whole sites. The partition
keeps this outline, which the equation gives for a 25 um strip, and the top's
strip is then raised to 30 um for the request queues (South strip). The four
SRAMs take 66.88 um
of the width, and the two pin channels share the rest, 14.134 um each. A
channel must be at least 12.5 um wide, the width on which the SRAM pins of
releases 1.0 and 1.1 were routed, so the partition is never narrower than
91.88 um.

The rows are sized from the synthesized netlist. Run p12's netlist holds
22,171 cells of 3,694.0 um2, and scan adds 475.3 um2 for 6,520 flops. In the
routed partition of run p11, tree, repair and hold buffers added 7.4% to
that scan netlist (4,477.6 um2 against 4,169.3 um2, without taps). The rows
must therefore hold 4,477.9 um2 and the taps at 54%, which takes 327 rows of
95.148 um (8,400.6 um2) under the SRAM band, and the partition measures
95.148 x 174.420 um. The routed partition of run p12 then holds 4,525.1 um2
of standard cells with taps, tree and buffers (33.4 um2 of taps), 53.87% of
its rows.

The rows of release 1.1 were sized for a growth of 14%, measured on run p7.
The growth is smaller now because the scan chains are ordered by clock leaf
once the clock tree is built (Clocks and test), and hold repair keeps no
margin beyond the 8 ps hold uncertainty of the constraints. The routed
partition of run p12 has 405 hold buffers on scan links, 8 on scan ports and
297 on functional paths, where run p9 of release 1.1 had 5,556, 9 and 297.

Utilization is the standard-cell area, taps, tree and buffers included and
fill and decap excluded, over the area of the rows that remain after macro
placement. ``scripts/check_utilization.tcl`` measures it on the routed
partition and holds it within one point of 54%. The floorplan check holds the
placed partition within one point of 54 / 1.03 = 52.4%, since the tree and
repair added 3% to the placed partition's cell area in the routed one (run
p12: 4,378.1 um2 placed and 4,525.1 um2 routed, taps in both). The placed
partition of run p12 reads 52.1%.

The SRAM pins are on M4 and their obstructions end at M4, so the partition
routes over them on M5 and M6. Every partition pin is on its south edge on
M5, so the top reaches every partition from the strip. The partition has 277
pins, which sit about 0.34 um apart on its 95 um edge.

Bank column and die
~~~~~~~~~~~~~~~~~~~

The bank column holds the four slice banks in two stacks of two, pin edges
facing a central spine with the crossbar and the bank pipelines. A stack is
168 um tall. Both stacks end just under the north edge and start above the
strip, so the strip's horizontal buses pass below the bank column.

The die height is the strip plus a partition in whole rows,
30 + 174.420 = 204.420 um, rounded up to 204.660 um. Its width follows from
the 2.4:1 aspect, 491.184 um in whole sites. The bank column's spine takes
what the west column, four partitions, four channels of 8 um, two SRAMs and
a 1.5 um east margin leave:

.. math::

   491.184 - 12 - 4 \times 95.148 - 4 \times 8 - 2 \times 16.72 - 1.5 = 31.65 \text{ um}

The die is 100,526 um2, within the die area goal of 100,600 um2 that the
top's sign-off configuration sets, and the sign-off limits keep their
ceiling of 103,500 um2.

South strip
~~~~~~~~~~~

The classifier's pin order bit-slices the four streams field by field along
the whole south edge, so no partition sits over its own stream's pins, and
about half of every descriptor and verdict bus crosses any cut between
partitions. The busiest cuts are those beside the bank column.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - signals crossing a cut beside the bank column
     - count
   * - half of the four descriptor and four verdict buses
     - 200
   * - slice request and response lanes of two partitions (2 x 60)
     - 120
   * - shared maintenance fields
     - 62
   * - handshake and read data of two partitions' maintenance ports (2 x 36)
     - 72
   * - scan data, ``scan_en``, resets and clocks of two partitions
     - about 37
   * - total
     - about 490

M4 tracks are 48 nm apart and M6 tracks 64 nm, so a strip h um high gives
h / 0.048 + h / 0.064 = 36.5 h horizontal tracks. At 25 um that is about 910
tracks, of which the crossing signals take a little over half. The rest is
left for the strip's own link registers and skid buffers, for the hold
buffers that the phase crossings need and for the crossbar's request queues.
Each queue holds 12 requests and offers each bank the oldest for it, and the
placer puts it in the strip between its partition's request pins and the
bank column, where the queues of ``u_part0`` and ``u_part1`` meet. With a
25 um strip the global route of run t12a overflowed there on 2.8% of the die
and stopped. At 28 um 1.6% and at 30 um 0.8% of the die stayed over the
router's capacity and both routes completed (runs t12b and t12c). The
strip is 30 um high, about 1,100 tracks.

Power
-----

Bumps lie on a 50 um grid over the whole block, VDD and VSS alternating,
which gives about 9 x 4 sites (estimate). The top's grid is an M8 and M9 mesh
under the bumps, with M7 straps down to the partitions' M6 pins and to the
top's own rails. Each partition has M1 and M2 rails and M5 and M6 straps over
its SRAMs and rows, and its supply pins are its M6 straps. Sign-off feeds the
top at the bump footprints, never along a whole M9 strap.

Static IR drop must stay within 3% per rail at 1.25 times the higher of two
loads. Static drop is linear in the load, so 3% at 1.25 times the load is
3 / 1.25 = 2.4% at the load. The drops of the two levels add, and the limit
is shared as 1.8% in the top and 0.6% in a partition. A partition's
straps are short and fed from above at every M7 crossing, while the top
carries every partition's current from the bumps, so the top takes the
larger share.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - load
     - activity
     - SRAM power
   * - functional
     - the sustained minimum-size run at full rate, from the testbench's
       workload run
     - 5 mW per SRAM, each accessed every cycle, 100 mW for 20 SRAMs
   * - shift
     - every flop toggling half the time at 100 MHz
     - 0.2 mW per SRAM, 4 mW for 20 SRAMs

Sign-off analyses the functional load, with the activity of the workload
run over the 4,000 cycles in which the testbench measures its rate (the
run's ``workload_start_ns`` and ``workload_end_ns`` figures), so that the
start, the drain and the read-back that follow do not dilute it. Each SRAM is
counted at 5 mW. The SRAM's Liberty gives 3.0 mW at full rate, almost all of
it the access energy on its clock pin (1.345 pJ on each edge), so that
figure is part of the 5 mW, and sign-off adds the other 2.0 mW to each SRAM
(``macro_mw``). Adding 5 mW to the Liberty's figure would count each access
twice. The top counts each partition at its own run's power, SRAMs included.
The project's own script repeats the analysis for shift at 1.25 times the
load and reports the higher. The SRAM figures rest on an abstract model and
are estimates.

Timing plan
-----------

Every partition port is registered inside the partition, and every top pin is
registered in the strip or the west column. Every path between the levels is
therefore one flop-to-flop wire. The longest runs from the west column to
``u_part3``'s south pins, at most about 450 um. Its budget is the 943 ps
period less 28 ps of setup uncertainty, 100 ps of skew and about 80 ps of
clock-to-output and setup (estimate), which leaves about 735 ps for the wire
and its buffers. The budgets at the partition's ports are derived from this
in the partition's own configuration.

The top's port budgets count from the block's insertion delay, which is the
mean clock arrival of each clock over every register of the hierarchy, the
partitions' registers included. That is the arrival that the chip's clock
tree must be balanced to, and the integration guide gives it for each
corner. The flat timing of the whole hierarchy (``scripts/flat_timing.tcl``)
counts from it. Sign-off reads the partitions as blocks, so it counts the
same budgets from the mean over the top's own registers. The top's tree
pads each partition's clock pin so that the partition's registers meet the
top's at the slow corner, and the difference that remains after routing
must fit within the link registers' setup margin. Hold repair before
routing pads the link inputs for the clock arrivals that it estimates, and
the ECO after routing takes hold cells out of every path under 20 ps of
setup wherever the hold of every mode and corner can spare them.

The paths that set the clock are these:

- the 48-bit add with its forward-select in one cycle, in the commit and in
  each slice bank
- the carry-save fold and the 49-bit prefix adder of the session gate, and
  the threshold compare behind it
- the intake match of three indices against every window entry, with the
  choice of the youngest older hit
- the SRAM read paths, with 218 ps clock to output plus the 10% derate of a
  typical-only view, 240 ps (estimate)

LVT is the main threshold flavour. SLVT goes only on paths that need it,
within 35% of the cells. Hold is repaired with RVT buffers and delay cells.
In shift, the phase crossings and the short flop-to-flop paths at the fast
corner make hold the main risk, and hold buffers compete for routing near the
crowded south edge.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - target
     - value
     - measured by
   * - core clock
     - 0.943 ns (1.06 GHz) at SS, 0.63 V, 100 C
     - sign-off timing
   * - clock uncertainty
     - 28 ps setup, 8 ps hold, hold also at the fast corner
     - sign-off timing
   * - fabric clock
     - 2.0 ns, asynchronous to the core
     - sign-off timing
   * - test clock
     - 2.5 ns, shift phases 10 ns and 2.5 ns apart
     - sign-off timing
   * - descriptor inputs, verdict outputs
     - 380 ps each way
     - sign-off timing
   * - AHB-Lite
     - 1.0 ns each way
     - sign-off timing
   * - scan ports
     - 5 ns against the chain's own phase
     - sign-off timing
   * - core skew
     - within 100 ps across the hierarchy
     - project's flat skew script
   * - shift phases
     - each within 150 ps of its offset
     - project's phase-offset script
   * - hold buffers
     - under 10% of cell area, each level, every mode
     - project's hold-buffer script
   * - SLVT
     - at most 35% of cells
     - project's script
   * - outline
     - 2.4:1, south the long edge
     - project's floorplan check
   * - partition utilization
     - 54%
     - project's floorplan check
   * - channels between partitions
     - at most 12 um
     - project's floorplan check
   * - routing layers
     - partitions up to M6, top up to M7, M8 and M9 for power
     - sign-off and floorplan check
   * - static IR drop
     - 3% per rail at 1.25 times the load, functional and shift, shared as
       1.8% top and 0.6% partition at the load
     - sign-off (functional), project's script (shift)
   * - scan chains
     - eight per level, balanced within 5%
     - project's scan check
   * - throughput
     - at least 1.995 descriptors per cycle in the workload run
     - testbench figure
   * - round trip
     - at most 15 cycles with a free slice bank
     - testbench figure

Protocol models
---------------

Two small Murphi models check the ordering protocol at the smallest size at
which requests collide. The messages model includes the slice request, credit
and response exchange, the filter hold, and the request and busy crossing
with both resets. The pipeline model follows one partition cycle by cycle
with its window, predecessor links, gate bounds and commit, with only the
stalls and bypasses given above. Both check ownership, data, order and
deadlock. Both run with ``make model`` and report no error. Their
findings, what each leaves out and the choices made in writing them are
given in the protocol models document, and each counterexample became a
testbench case. Since release 1.1 the messages model runs the fabric reset
with no bound on the ratio of the two clock periods. The 1.0 timed settle
fails it, and is kept as a fault run, and the flush handshake passes.
