Purslane-URE interface
======================

You see Purslane-URE through the ports of ``ure_top``, and the top reaches
each of its four partitions through the ports of the hardened partition
``ure_partition``. Times are in cycles of ``core_clk`` unless stated.

Top-level ports
---------------

All descriptor and verdict ports are on the south edge. AHB-Lite, scan,
clocks and resets are on the west edge. Every input is registered at the
pin and every output comes from a register.

======================= ===== ====== ============ ==================================================
port                    dir   width  clock        description
======================= ===== ====== ============ ==================================================
``core_clk``            in    1      \-           core clock, 1.06 GHz
``fabric_clk``          in    1      \-           AHB-Lite clock, 500 MHz, asynchronous to the core
``test_clk``            in    1      \-           test clock, 400 MHz
``core_rst_n``          in    1      async        core reset, active low
``fabric_rst_n``        in    1      fabric_clk   AHB-Lite bus reset, active low, asserted at any time
``test_mode``           in    1      static       selects the shift phases as clocks
``scan_en``             in    1      test_phase0  shift enable
``scan_in``             in    40     test_phaseN  chain inputs, bits 8k+7:8k to partition k and 39:32 to the top
``scan_out``            out   40     test_phaseN  chain outputs, same grouping
``test_phase0_out``     out   1      \-           shift phase 0, forwarded for the tester
``desc<k>_valid``       in    1      core_clk     descriptor valid, stream k = 0 to 3
``desc<k>_data``        in    64     core_clk     descriptor
``desc<k>_ready``       out   1      core_clk     descriptor ready
``verdict<k>_valid``    out   1      core_clk     verdict valid
``verdict<k>_data``     out   32     core_clk     verdict
``verdict<k>_ready``    in    1      core_clk     verdict ready
``ahb_hsel``            in    1      fabric_clk   slave select
``ahb_haddr``           in    17     fabric_clk   byte address
``ahb_htrans``          in    2      fabric_clk   transfer type
``ahb_hwrite``          in    1      fabric_clk   write
``ahb_hsize``           in    3      fabric_clk   transfer size
``ahb_hwdata``          in    32     fabric_clk   write data
``ahb_hready``          in    1      fabric_clk   bus ready
``ahb_hrdata``          out   32     fabric_clk   read data
``ahb_hreadyout``       out   1      fabric_clk   slave ready
``ahb_hresp``           out   1      fabric_clk   0 OKAY, 1 ERROR
======================= ===== ====== ============ ==================================================

Descriptor and verdict
----------------------

========================== ========
descriptor field           bits
========================== ========
length in bytes            15:0
slice                      25:16
session                    33:26
rating group               41:34
flow                       50:42
tag                        63:51
========================== ========

=================================== ======
verdict field                       bits
=================================== ======
forwarded                           0
session over threshold              1
slice over threshold                2
tag, echoed                         15:3
length, echoed                      31:16
=================================== ======

A descriptor is forwarded when neither its session nor its slice is over
threshold. Bit 1 is set when the session's byte count before this descriptor,
in arrival order within the stream, is greater than or equal to the session's
threshold. Bit 2 is 0 whenever bit 1 is 1. Otherwise it is set when the
slice was over threshold for this descriptor. Bit 0 is therefore set exactly
when bits 2:1 are both 0.

A length of 0 is legal. It counts one packet and no bytes.

Entries and counters
--------------------

Every entry is 128 bits wide.

============= ======= ==============================================
field         bits    meaning
============= ======= ==============================================
bytes         47:0    byte count, saturates at all ones
packets       79:48   packet count, wraps modulo 2^32
threshold     127:80  session and slice entries
timestamp     127:80  flow and rating-group entries
============= ======= ==============================================

Each stream has its own 512 flow, 256 rating-group and 256 session entries.
The 1,024 slice entries are shared by all four streams.

For a forwarded descriptor of length L, each of its four entries takes
bytes = min(bytes + L, 2^48 - 1) and packets = packets + 1. The flow and
rating-group entries also take the timestamp. A dropped descriptor changes
no entry. The session or slice is over threshold when its byte count before
the descriptor is greater than or equal to its threshold, so the descriptor
that crosses the threshold is still forwarded. A count at all ones is over
even for a threshold of all ones.

The timestamp is the value of a 48-bit counter of ``core_clk`` cycles that
the core reset clears. It is taken when the descriptor commits, which is
after the cycle in which the descriptor was accepted at the pin and before
the cycle in which its verdict is first valid at the pin.

After a core reset every byte and packet count and every timestamp is zero,
and every threshold is all ones.

Descriptor link
---------------

A descriptor is transferred at a rising edge of ``core_clk`` at which
``desc<k>_valid`` and ``desc<k>_ready`` are both high. ``desc<k>_ready``
does not depend on ``desc<k>_valid`` in the same cycle. The engine raises
ready at most every other cycle, so one stream carries at most one
descriptor every two cycles. Ready is low during a core reset and until
initialization has ended (about 260 cycles after the reset is released), and
while a maintenance operation holds the stream. ``desc<k>_valid`` may fall,
and ``desc<k>_data`` change, in a cycle without a transfer.

Verdict link
------------

Each accepted descriptor gives exactly one verdict on ``verdict<k>``, in the
order in which the descriptors were accepted on that stream. A verdict is
transferred at an edge where ``verdict<k>_valid`` and ``verdict<k>_ready``
are both high. Valid, once high, stays high with stable data until the
transfer. Holding ready low stops the stream's commits after at most two
more verdicts, and intake stops once the window is full. No verdict is lost.

Throughput and latency
----------------------

With ``verdict<k>_ready`` held high, the round trip from the edge that
accepts a descriptor to the first edge at which its verdict is valid at the
pin is 13 cycles when its slice bank is free and its session is decided at
the gate. This uncontended round trip must not exceed 15 cycles. Bank
contention and waits at the gate add to it. Each stream
sustains one descriptor every two cycles when its session is decided at the
gate (as it is for every session far from its threshold) and its slice bank
is not contended, so the block sustains two descriptors per cycle when the
four streams use four different banks in each slot.

A descriptor whose session is within the lengths in flight of its threshold
waits at the gate, with every descriptor behind it on that stream, until
older verdicts decide it. This slows only that stream.

With ``verdict<k>_ready`` not held high the rate is free, and no verdict is
lost.

Requests that meet
------------------

============================================== ============================================================
case                                           outcome
============================================== ============================================================
descriptors of one stream to one flow,         each sees every older descriptor of the stream, at any
rating group or session                        spacing, including back-to-back
descriptors of one stream, one slice           each sees every older descriptor of the stream
descriptors of several streams to one slice    The crossbar chooses the order between streams freely. Each
                                               descriptor sees the slice wholly before or after each other
                                               one, and the final count is the sum.
several streams to one bank                    The bank grants round robin, one request every two cycles.
                                               Waiting requests stay in the crossbar, a stream stops
                                               accepting once its window is full, and nothing is lost.
AHB read against descriptors in flight         The entry is read between two commits, so it holds a whole
                                               number of descriptors. The four words of one snapshot agree.
AHB clear or threshold write, partition level  The owning stream stops accepting, every accepted descriptor
                                               commits, the entry is written and the stream resumes. Each
                                               descriptor sees the entry wholly before or wholly after it.
AHB clear or threshold write, slice level      The write is ordered in the bank's stream with the slice
                                               requests. Each descriptor sees it wholly before or after.
filter of over slices against a slice write    Every partition empties and disables its filter before the
                                               write enters the bank, and keeps it disabled until the write
                                               has been committed and every earlier response has arrived.
                                               The write enters the bank only after every request that was
                                               waiting for that bank when the filters were emptied.
============================================== ============================================================

AHB-Lite slave
--------------

The slave answers word transfers (``ahb_hsize`` = 2) on aligned addresses.
Any other size, a misaligned address, an unmapped address or a write to a
read-only word gets an ERROR response. Transfers with ``ahb_htrans`` IDLE or
BUSY get an OKAY response with no wait state.

============ ===================== =====================================================
base         region                address fields
============ ===================== =====================================================
0x00000      flow entries          stream 14:13, index 12:4, word 3:2
0x08000      rating-group entries  stream 13:12, index 11:4, word 3:2
0x0C000      session entries       stream 13:12, index 11:4, word 3:2
0x10000      slice entries         index 13:4, word 3:2
0x14000      status                word 3:2, and addresses from 0x14010 are unmapped
============ ===================== =====================================================

Word n of an entry holds entry bits 32n+31:32n.

================ ====== =========================================================================
word             access action
================ ====== =========================================================================
entry word 0     read   reads the whole entry into the snapshot and returns bits 31:0
entry word 1-3   read   returns the snapshot's word if the snapshot holds this entry, otherwise
                        takes a new snapshot first
entry word 0     write  clears bytes and packets and ignores the write data
session or slice write  stages write data bits 31:16 as threshold bits 15:0 and ignores bits
word 2                  15:0
session or slice write  writes threshold = {write data, staged bits}
word 3
other words      write  ERROR
status word 0    read   bit 0 initialization done, bit 1 core reset seen, other bits read 0
status word 0    write  writing 1 to bit 1 clears it
status word 1    read   returns timestamp bits 31:0 and keeps bits 47:32 for status word 2; the
                        entry snapshot is kept
status word 2    read   returns in bits 15:0 the timestamp bits 47:32 kept by the last status
                        word 1 read (0 after a fabric reset); bits 31:16 read 0
status word 3    read   reads 0
================ ====== =========================================================================

A clear or a threshold write empties the snapshot, and so does a core reset,
from the time the slave sees it until initialization ends. The staging write
keeps the snapshot, and a fabric reset empties it. The staged bits stay until
the next word 2 write or a fabric reset. A threshold write takes
effect at once. The session or slice is over from the next descriptor
on if its count is at or above the new threshold. A clear keeps the
threshold or timestamp.

A read or write of an entry waits, with ``ahb_hreadyout`` low, until the
core has done it. A read takes one free read slot of the owning partition or
bank. A partition-level write waits for the owning stream's accepted
descriptors to commit, so it can wait for as long as that stream's verdict
link is held.

Resets
------

``core_rst_n`` is asynchronous at its pin and is released inside through a
synchronizer in each domain that it reaches. ``fabric_rst_n`` is the bus
reset of AHB-Lite (HRESETn). It may fall at any time, without a clock, and
must be released just after a rising edge of ``fabric_clk``, within the same
1.0 ns as the other AHB-Lite inputs. Every control register inside the block
has a synchronous reset, except the slave's reset flag and its ready and
response registers, which ``fabric_rst_n`` sets or clears at once (Fabric
reset at the port). Data registers that a valid bit qualifies have none.

=========================================== =================================================================
event                                       outcome
=========================================== =================================================================
core reset alone                            Every descriptor in flight is dropped without a verdict.
                                            ``desc<k>_ready`` and ``verdict<k>_valid`` fall within three
                                            cycles of the pin falling and stay low until initialization
                                            ends. Every entry is reinitialized.
AHB transfer while the core is in reset     ERROR, also for a transfer already waiting on the core,
                                            unless the slave has seen its operation finish before it sees
                                            the reset, in which case it ends OKAY with its data
AHB transfer before initialization ends     ERROR, except the status words served without the core
fabric reset alone                          The slave returns to idle. An operation already handed to the
                                            core completes there, at most once, and its result is
                                            discarded. Descriptors are not affected.
AHB transfer after a fabric reset           It ends with its own result or with ERROR, at any ratio of the
                                            two clock periods. An entry or timestamp access waits, with
                                            ``ahb_hreadyout`` low, until the core has finished any
                                            operation handed over before the reset (the flush below).
=========================================== =================================================================

Fabric reset at the port
~~~~~~~~~~~~~~~~~~~~~~~~

From the moment ``fabric_rst_n`` falls, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY, as AMBA 5 AHB requires of a slave in reset. Both
ports come straight from registers, which the pin sets and clears at once.
The pin also sets the slave's reset flag at once. The slave's registers are
reset at every edge at which the flag is set, and the flag takes the pin's
value at every edge. With the pin released just after edge N, the slave is
in reset at every edge up to N+1 and runs from edge N+2. A pulse of the pin
that spans no edge still resets the whole slave at the next edge.

``fabric_rst_n`` must be the reset of the AHB-Lite master and interconnect,
asserted whenever they are reset and released no earlier than they are.
This is the stated use. In reset such a master drives IDLE, and its outputs
come from registers, so its first address phase is sampled at edge N+2 at
the earliest.

======================= =============================================================================
address phase at edge   outcome, stated use
======================= =============================================================================
any edge up to N+1      None can be taken. The master drives IDLE, which is answered with OKAY and no
                        wait state, and ``ahb_hreadyout`` stays high.
N+2                     Served as at any later edge. A status word or the staging write takes one wait
                        state and ends OKAY. An entry or timestamp access waits, with ``ahb_hreadyout``
                        low, for the flush and its core operation (at the specified clocks the flush
                        adds up to about 6 ``fabric_clk`` cycles), and ends OKAY with its result, or
                        with ERROR while the core is in reset or initializing.
N+3                     Served as at N+2.
======================= =============================================================================

A master that the pin does not reset is outside the stated use. AHB-Lite
lets no slave stall or refuse a transfer in reset, so these cases end OKAY
without their operation.

=============================================== =============================================================
case, outside the stated use                    outcome
=============================================== =============================================================
address phase at any edge up to N+1             Ends OKAY at the next edge, and nothing is done. Read data
                                                is 0. A bus protocol checker flags HTRANS not IDLE in reset
                                                as the master's fault.
data phase open when the pin falls              Ends OKAY at the first edge after the fall, a read with its
                                                own read data or that of the transfer before it. An
                                                operation already handed to the core completes there at
                                                most once and its result is discarded. A clear or threshold
                                                write still waiting for the flush or for the core is not
                                                done.
=============================================== =============================================================

After every fabric reset the slave flushes its request crossing before it
hands a new operation to the core. It raises a flush, which the core
acknowledges only while idle and with the slave's request seen low at the
same edge, and it requests again only once the acknowledge has fallen. A
reset that comes while the flush is being dropped, with the acknowledge
still seen high, lets that phase finish.
Status words and the staging write are served during the flush. An entry
or timestamp access waits for it (at the specified clocks the flush adds up
to about 6 ``fabric_clk`` cycles).

The status bit "core reset seen" is set while the core is in reset or
initializing, and a fabric reset or a write of 1 clears it.

Status words 0, 2 and 3 and the staging write to word 2 are served without
the core, so they never get the ERROR of an uninitialized core. Every other
entry or timestamp access gets ERROR until initialization ends.

Test mode
---------

With ``test_mode`` high, ``test_clk`` is divided into four 100 MHz phases,
``test_phase0`` to ``test_phase3``, each rising 2.5 ns after the one before.
Phase 0 clocks the top's own registers and partition 0, and phase k clocks
partition k. ``test_phase0_out`` carries phase 0 to the tester. ``scan_en``
may change only between a rising edge of phase 3 and the next rising edge of
phase 0, so each capture pulses the phases in the order 0, 1, 2, 3. Timed
on runs p9 and t8, only the first 900 ps after phase 3's edge at the
registers meet setup into phase 0 at every corner. Scan data
is launched and captured 5 ns from the chain's own phase.

The divider is held cleared while ``test_mode`` is low, so phase 0 is the
first to rise. The divider holds phases 2 and 3 high while it is cleared, so
when ``test_mode`` rises while ``core_clk`` is low, the clocks of partitions 2
and 3 rise once at that moment. That edge comes before any shift and does no
harm.

======== ============== ==========
mode     ``test_mode``  ``scan_en``
======== ============== ==========
func     0              0
shift    1              1
capture  1              0
======== ============== ==========

Partition ports
---------------

``ure_partition`` is hardened once and placed four times. Its ports face the
top only. Every output comes from a register, and every input except the
clock goes to a register or to logic that ends at one in the same cycle.
An edge of ``clk`` is odd when the register ``slot_odd`` is 1 before it.
``slot_odd`` is cleared during reset and toggles every cycle, in every
partition and in the top alike, so all levels agree on the parity.

=================== ===== ====== =====================================================================
port                dir   width  description
=================== ===== ====== =====================================================================
``clk``             in    1      core clock, or the partition's shift phase in test mode
``rst_n``           in    1      synchronous reset, active low, from the top
``desc_valid``      in    1      descriptor from the top's pin register, never refused
``desc_data``       in    64     descriptor
``desc_ready``      out   1      the top copies it into ``desc<k>_ready`` one cycle later, low until ``mnt_init_done`` is high
``verdict_valid``   out   1      one-cycle pulse for each verdict, raised only at even edges
``verdict_data``    out   32     verdict
``verdict_ready``   in    1      the top can take a verdict at the next even edge
``slreq_valid``     out   1      one-cycle pulse for each slice request, raised only at even edges
``slreq_slice``     out   10     slice index, whose bits 1:0 select the bank
``slreq_length``    out   16     length
``slreq_slot``      out   4      window slot of the descriptor
``slreq_credit``    in    1      one request credit returned
``slrsp_valid``     in    4      one response lane per bank
``slrsp_slot``      in    16     slot of lane b in bits 4b+3:4b
``slrsp_forward``   in    4      the slice was below threshold and has counted the descriptor
``slrsp_over``      in    4      the slice is at or above threshold after this response
``mnt_valid``       in    1      maintenance request, held until ``mnt_done``
``mnt_op``          in    2      0 read, 1 clear, 2 threshold write (session level only)
``mnt_level``       in    2      0 flow, 1 rating group, 2 session
``mnt_index``       in    9      entry index
``mnt_threshold``   in    48     new threshold
``mnt_rvalid``      out   1      read data beat
``mnt_rdata``       out   32     read data, words 0 to 3 in four consecutive beats
``mnt_done``        out   1      operation done, held until ``mnt_valid`` falls
``mnt_filter_hold`` in    1      empties the over-slice filter and keeps it disabled
``mnt_init_done``   out   1      the partition's SRAMs are initialized
``scan_en``         in    1      shift enable
``scan_in``         in    8      chain inputs
``scan_out``        out   8      chain outputs
=================== ===== ====== =====================================================================

Descriptor path
  The top registers the pin transfer at an odd edge and presents it on
  ``desc_valid`` and ``desc_data`` until the next edge, which registers it in
  the partition. The partition raises ``desc_ready`` for one cycle at an odd
  edge only when it can take a descriptor at the even edge three edges
  later. The top's pin register copies it at the following even edge.

Verdicts
  The partition raises ``verdict_valid`` at an even edge only if
  ``verdict_ready`` was high in the cycle before that edge. The top keeps
  ``verdict_ready`` high only while its skid buffer, counting a verdict
  already on the way, has room for one more.

Slice requests
  The partition starts with 12 credits, spends one on each request and gets
  one back in each cycle in which ``slreq_credit`` is high. The crossbar
  queues up to 12 requests of each partition and offers each bank the
  partition's oldest request for it. It grants each bank at odd edges, round
  robin over the partitions. A request can be granted at the first odd edge
  after the one that registered it at the partition only when no held
  request of that partition targets its bank. A credit returns a cycle after
  its request's grant, and the credits of requests granted at one edge
  return one per cycle.

Slice responses
  Each bank registers its response at the third edge after the grant, an
  even edge, and drives only the lane of the requesting partition. A
  partition takes every response. Up to four responses, one per bank, can
  arrive in one cycle, each for a different slot.

Maintenance
  The top raises ``mnt_valid`` with stable fields and holds them until it
  sees ``mnt_done``. The partition holds ``mnt_done`` until ``mnt_valid`` is
  low. A read takes one free read slot, so at most one descriptor slot is
  lost, and returns four beats before ``mnt_done``. A clear or threshold
  write stops raising ``desc_ready``, waits until every ready pulse already
  given has either brought its descriptor into the window or lapsed (three
  edges), then until the window is empty, writes the entry and resumes.
  ``mnt_filter_hold`` may rise at any time. It falls no earlier than the
  second edge after the bank registered the last response that it sent
  before the operation.
