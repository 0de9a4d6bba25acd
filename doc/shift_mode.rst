Purslane-URE shift and capture
==============================

In test mode the block runs every register from ``test_clk`` through four
shift phases. A two-flop Johnson counter divides ``test_clk`` (2.5 ns) into
``test_phase0`` to ``test_phase3``, each with a 10 ns period and each rising
2.5 ns after the one before. Phase 0 clocks the top's own registers, the
AHB-Lite slave and ``u_part0``. Phase k clocks ``u_part<k>``. The stagger
spreads the shift current over the phase period, and every chain stays on
one phase because of it. This guide is for the test and power engineers who
integrate the block. It describes release 1.4, and every layout figure
comes from the handed-over layouts, run p13 of the partition and run t12
of the top. The sign-off figures are from the partition's recording run of
p13 and the top's recording run of t12, and the others from the project's
checks on the same two layouts. Where a check reads the top as its
recording run exported it, its section says so.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 14 24

   * - clock
     - source
     - period
     - rises at
     - registers
   * - ``test_clk``
     - port ``test_clk``
     - 2.5 ns
     - every edge
     - the two divider flops only
   * - ``test_phase0``
     - ``u_test_clocks.u_phase0_buffer/Y``
     - 10 ns
     - 0 ns
     - the top's core and fabric registers, ``u_part0``
   * - ``test_phase1``
     - ``u_test_clocks.u_phase1_buffer/Y``
     - 10 ns
     - 2.5 ns
     - ``u_part1``
   * - ``test_phase2``
     - ``u_test_clocks.u_phase2_inverter/Y``
     - 10 ns
     - 5.0 ns
     - ``u_part2``
   * - ``test_phase3``
     - ``u_test_clocks.u_phase3_inverter/Y``
     - 10 ns
     - 7.5 ns
     - ``u_part3``
   * - ``test_phase0_out``
     - port ``test_phase0_out``, phase 0 divided by 1
     - 10 ns
     - 0 ns
     - none, it is forwarded to the tester

The phases are generated clocks in the test constraints, with edges 1, 5
and 9 of ``test_clk`` for phase 0 and each later phase two edges on. Phase k
therefore rises at ``test_clk`` edge 4m + k + 1 after test-mode entry. The
two divider flops are the only registers without scan.

Scan protocol
-------------

The three modes are set by two pins.

======== ============== ==========
mode     ``test_mode``  ``scan_en``
======== ============== ==========
func     0              0
shift    1              1
capture  1              0
======== ============== ==========

Entering test mode
~~~~~~~~~~~~~~~~~~

``test_mode`` drives clock muxes that are not glitch-free, so you must
change it only while ``core_clk`` and ``fabric_clk`` are stopped. Keep
``test_clk`` running with ``test_mode`` low for at least two cycles before
you raise it. The divider is held cleared while ``test_mode`` is low, so it
starts from its cleared state and phase 0 rises first. While it is cleared
the divider holds phases 2 and 3 high. When ``test_mode`` rises while
``core_clk`` is low, the clocks of ``u_part2`` and ``u_part3`` therefore
rise once at that moment. That edge comes before any shift and does no
harm, but your pattern generator must expect one extra clock in those two
partitions at entry. The scan shift simulation of runs p13 and t12 saw
exactly that edge, one in domain 2 and one in domain 3, and no other rise
off its phase.

To return to functional mode, stop ``core_clk`` and ``fabric_clk``, lower
``test_mode``, start the clocks and apply both resets.

Shift and capture
~~~~~~~~~~~~~~~~~

In shift, ``scan_en`` is high and each chain moves one bit in every period
of its own phase, at 100 MHz. Capture is a slow capture on the phases. With
``scan_en`` low, one capture pulses the phases in the order 0, 1, 2, 3.

``scan_en`` may change only between a rising edge of phase 3 and the next
rising edge of phase 0. Outside that window a phase edge would find some
flops shifting and others capturing. Timing narrows the window further,
because the change must reach every scan enable, clock gate and SRAM enable
of phase 0 before phase 0's edge. Read flat on runs p13 and t12
(``make scan-en-window``), a change launched at phase 3's edge as it
reaches the registers meets setup into phase 0 if it comes at most
731.8 ps after that edge at the slow corner and 1499.1 ps after it at the
fast one. It meets hold into phase 3 if it comes no earlier than 1016.6 ps
(slow) or 583.1 ps (fast) before that edge. Change ``scan_en`` between phase
3's rising edge at the registers and 700 ps after it. The phase arrival
table below relates that edge to ``test_phase0_out``. Each SRAM wrapper
holds its chip enable low while ``scan_en`` is high, and every clock gate
takes ``scan_en`` as its test enable, so the SRAMs stay quiet and every
gated flop is clocked in shift.

The scan ports are launched and captured 5 ns from the chain's own phase.
The other data ports are driven and strobed at the same points against
phase 0.

========== ============== ======= ========================
scan bits  chains of      phase   offset from phase 0
========== ============== ======= ========================
7:0        ``u_part0``    0       0 ns
15:8       ``u_part1``    1       2.5 ns
23:16      ``u_part2``    2       5.0 ns
31:24      ``u_part3``    3       7.5 ns
39:32      the top        0       0 ns
========== ============== ======= ========================

``test_phase0_out``
~~~~~~~~~~~~~~~~~~~

``test_phase0_out`` carries phase 0 to the tester, and you time the scan
ports from it. Note that the 5 ns budgets of the test constraints count from
the mean arrival of phase 0 at its registers, not from the pin. The
forwarded phase leaves the block earlier than phase 0 reaches its
registers, so your strobe must allow for the difference.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - corner
     - ``test_phase0_out`` at the pin
     - phase 0 at its registers, mean
     - difference
   * - slow
     - 572.1 ps
     - 893.1 ps
     - 321.0 ps
   * - fast
     - 291.8 ps
     - 475.4 ps
     - 183.6 ps

Both columns count from the edge of ``test_clk`` at its pin. Both come from
``make phase-timing`` in shift mode on run t12 with the partitions of run
p13, on the top's netlist and parasitics as the top's recording run
exported them (Shift and capture timing). The session reads both levels
flat, so the mean includes the flops of ``u_part0``, and the flat skew check
counts 11,030 flops on phase 0. In capture mode the mean is 6.2 ps later at
the slow corner and 1.7 ps earlier at the fast one. On the flow's routed
files of t12 the same session at the slow corner puts the pin at 585.3 ps
and the mean at 898.0 ps, 312.7 ps apart.

Scan chains
-----------

Each level has eight chains of its own, brought to its own scan pins. No
chain leaves its level. The block has 40 chains at its pins, since each
partition's eight chains run straight from the top's pins to its own.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 16 20

   * - level
     - chains
     - flops per chain
     - balance
     - run
   * - ``ure_partition``
     - 8
     - 816 (chains 3 and 7), 815 (the others), 6,522 in all
     - 0.12%
     - p13
   * - ``ure_top``, own flops
     - 8
     - 564 (chains 32 to 35), 563 (chains 36 to 39), 4,508 in all
     - 0.18%
     - t12
   * - block pins
     - 40
     - 815 or 816 (chains 0 to 31), 563 or 564 (chains 32 to 39),
       30,596 in all
     - \-
     - t12 with p13

Each level must be balanced within 5%. The longest chain sets the shift
time, so one load or unload takes 816 phase periods,
8.16 us at 100 MHz.

Every scan flop of the kit drives its chain from its inverted output. A
partition chain of odd length ends in an inverter, so all 32 partition
chains at the block's pins are non-inverting. The top's own chains have no
such inverter, so a chain of even length is non-inverting and a chain of
odd length inverts. Your patterns must expect the complement at the outputs
of chains 36, 37, 38 and 39 (run t12). In release 1.3 (run r1) chains 33 and
35 inverted as well.

Three flops of the AHB-Lite slave have an asynchronous set or clear, for
which the kit has no scan flop: the slave's reset flag
(``u_ahb_slave.reset_hold``) and the registers that drive ``ahb_hreadyout``
and ``ahb_hresp`` (``u_ahb_slave.ready`` and ``u_ahb_slave.hresp``). Each
sits behind a scan multiplexer (``scan_mux_0`` to ``scan_mux_2``) whose
select is ``scan_en``, and ``test_mode`` holds its asynchronous input
inactive, so all three shift and capture like any scan flop. Every flop of
the slave is loaded by shift, so the tester needs no pulse of
``fabric_rst_n`` before the first pattern. In capture ``fabric_rst_n`` is an
ordinary input of the reset flag, so hold it high unless a pattern means to
reset the slave.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - flop (run t12)
     - chain
     - position
     - multiplexer
   * - ``u_ahb_slave.hresp``
     - 32
     - 556
     - ``scan_mux_0``
   * - ``u_ahb_slave.ready``
     - 33
     - 246
     - ``scan_mux_1``
   * - ``u_ahb_slave.reset_hold``
     - 34
     - 526
     - ``scan_mux_2``

The position counts the flops from the chain's ``scan_in``, the first flop
being 0.

``make scan-capture`` simulates capture on the routed top of run t12, with
cell models from the slow Liberty and no delays. It loads all eight chains
of the top, gives one capture pulse with ``scan_en`` low inside its window,
unloads, and checks that each of the three flops took the value of its
functional input, opposite to the value shifted into it and to its scan
input, and shifted it out at the right cycle with its chain's parity. Four
patterns make each flop capture both 0 and 1. ``fabric_rst_n`` is low in
two of them, which also shows ``test_mode`` holding the asynchronous inputs
inactive.

======= ============= ================================= =======================
pattern fabric_rst_n  slave state loaded                captured
======= ============= ================================= =======================
0       high          reset flag set                    ``ready`` 1, ``hresp`` 0
1       low           idle, bus idle                    reset flag 1
2       high          idle, an address phase            ``ready`` 0
3       low           waiting, core not available       ``hresp`` 1
======= ============= ================================= =======================

``make scan-capture-bad-input`` ties the reset flag's multiplexer to its
scan input, and the capture of that flop alone must fail. On run t12 all
three flops passed in all four patterns, and the bad input failed on the
reset flag alone, in all four patterns.

Chain order
~~~~~~~~~~~

The chains are built in two steps at both levels. After the first global
placement they are stitched by location. In a partition the scan flops are
cut into eight vertical strips of equal count, and each chain climbs the
west half of its strip and comes down the east half, so that both of its
ends lie near the scan pins on the south edge. In the top the flops are
taken west to east in bands 6 um wide and dealt to the eight chains in
turn, and each chain runs east through every other flop and back west
through the rest, so that both of its ends lie near the scan pins on the
west edge.

Once the clock tree is built, each chain is ordered again, leaf by leaf of
the tree. It keeps its flops, its length and its scan ports, and visits the
flops of one leaf after another: the leaves in the order in which the
location stitch reached them, and the flops of one leaf in their location
order. The last flop, which the stitch chose for the scan output, stays
last. Only the order inside the chain changes, so your patterns must follow
the order of the release they are written for.

The order matters for hold in shift. The clock paths of two flops on one
leaf part only on the leaf net, so a link between them keeps most of the
launching flop's clock-to-output delay as hold margin. A link between two
leaves also sees the skew between the leaves and, at the fast corner, often
needs a hold buffer. Where a step between two leaves is estimated to cost
more than the 12.6 ps that an LVT link can absorb, neighbouring leaves are
swapped if that takes the step under this budget for little extra wire
(at most 10 um in a partition and 40 um in the top). In the top, a leaf
that is still entered over budget may also move to the head of its chain,
next to the west edge, for up to 60 um of extra wire. A partition's chain
heads lie at its scan pins on the south edge, far from most leaves, so no
leaf moves there.

The table counts the shift links that fail hold at the fast corner after
the tree and before any repair, with the flow's constraints and their 8 ps
of hold uncertainty, in the order by location and in the order by leaf.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - level
     - order
     - links failing hold
     - worst slack
   * - partition (p13)
     - by location
     - 1,827 of 6,522
     - -26.1 ps
   * - partition (p13)
     - by leaf
     - 72 of 6,522
     - -19.5 ps
   * - top (t12)
     - by location
     - 247 of 4,484
     - -34.1 ps
   * - top (t12)
     - by leaf
     - 67 of 4,406
     - -29.9 ps

At both levels every link that still fails after the new order joins two
leaves or starts at a port, and none lies within one leaf. The partition's
leaves are clocked between 150.7 and 171.8 ps at the fast corner (p13), and
the top's between 297.2 and 387.4 ps (t12). The routed partition of run p13
holds 355 hold buffers on its scan links and 6 on its scan ports. The routed
top of run t12 holds 395 on its scan links and 152 on its scan ports.

The scan shift simulation shifts every chain with ``scan_en`` high and
compares 112 bits on each, with every domain clocked on its own phase. It
reads the routed netlists of both levels, with their hold buffers. Its
result on runs p13 and t12: all 8 chains of the partition and all 40 chains
of the block passed, 30,596 flops in all. That simulation shifts only.
Capture is simulated for the three multiplexed flops alone (above), and the
``scan_en`` window is timed instead of simulated (``make scan-en-window``,
below).

Lockup latches
~~~~~~~~~~~~~~

The block has no lockup latch. A lockup latch is needed only where a chain
passes from one clock to a later one, and here no chain does. Each
partition runs on one phase, and every register of the top, its fabric
domain included, runs on phase 0.

The stitching check ``make scan-phases`` shows this on the routed netlists.
It reads both levels flat, takes each flop's clock from the capture
constraints, traces every chain from ``scan_in`` to ``scan_out`` through
buffers, inverters and the partitions, and fails when two neighbouring
stages of a chain sit on different clocks, whether or not a lockup latch
lies between them. It also fails on a fork, a stage with no clock, or a
chain that does not end at its own output. Its result on runs p13 and t12:
40 chains and 30,596 flops traced, the three behind scan multiplexers
included, with no phase crossing and no lockup latch.
``make scan-phases-bad-input`` runs it on a small netlist whose second chain
passes from phase 0 into phase 1, and passes only when the check fails
there.

Shift and capture timing
------------------------

Sign-off times the top with the partitions read as blocks from their timing
views, and the partition alone on its one clock. The table gives its worst
slack at each corner, the worse of shift and capture, with the path that
sets it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - level
     - corner
     - slack
     - worst path
   * - top (t12)
     - setup, slow
     - 1543.3 ps
     - ``u_part3/slreq_valid`` to ``u_crossbar.gen_queue[0].u_queue.left_count[1]`` (phase 3 into phase 0)
   * - top (t12)
     - setup, fast
     - 1932.1 ps
     - ``u_part3/slreq_valid`` to ``u_bank1.sram_address[7]`` (phase 3 into phase 0)
   * - top (t12)
     - hold, slow
     - 10.3 ps
     - ``u_descriptor_link3.partition_data[40]`` to the SI pin of ``u_descriptor_link2.partition_data[44]``
   * - top (t12)
     - hold, fast
     - 4.7 ps
     - ``u_bank0.sram_enable`` to the chip enable of ``u_bank0.u_sram.u_ram`` (capture)
   * - partition (p13)
     - setup, slow
     - 1656.6 ps
     - the input ``mnt_index[5]`` to ``u_maintenance.buffer[92]``
   * - partition (p13)
     - setup, fast
     - 1760.5 ps
     - ``u_slice_link.slreq_length[5]`` to the output ``slreq_length[5]``
   * - partition (p13)
     - hold, slow
     - 10.7 ps
     - the input ``scan_in[7]`` to the SI pin of ``u_window.g_entry[3].descriptor[55]``
   * - partition (p13)
     - hold, fast
     - 3.7 ps
     - the input ``scan_in[6]`` to the SI pin of ``u_window.g_entry[11].descriptor[46]``

The figures are those of the top's recording run of t12 and the
partition's recording run of p13. Shift and capture give the same figures
except the top's fast hold, which is 7.7 ps in shift.

In shift and capture the partition's port budgets are pushed out by 7.5 ns
for setup, because a partition and the top can be that far apart in phase.
The hold budgets stay those of partition 0. A path from the top (phase 0)
into ``u_part<k>``, for k from 1 to 3, has 2.5k ns of the phase period,
and a path from ``u_part<k>`` back to the top has 10 - 2.5k ns. The
tightest crossings are therefore those between phase 0 and phase 1 (top
into ``u_part1``) and between phase 3 and phase 0 (``u_part3`` into the
top).

Sign-off does not break the slack down by launching clock, so
``scripts/phase_timing.tcl`` (``make phase-timing``) reports the worst
setup and hold slack of every pair of phases. It reads both levels' routed
netlists flat, with each partition's parasitics under its instance, one mode
at one corner per session.

The tables give run t12, read with the partitions of run p13. The top's
netlist and parasitics are those that the top's recording run of t12
exported, with that run's own extraction. The same check on the flow's
routed files of t12, run in shift at the slow corner alone, gives slacks
within 11.1 ps of the first table's. Pairs that
are missing have no path between them, since every path between two
partitions passes a register of the top.

In shift:

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - launch
     - capture
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - phase 0
     - phase 0
     - 4207.3 ps
     - 21.0 ps
     - 9433.0 ps
     - 7.5 ps
   * - phase 0
     - phase 1
     - 1657.5 ps
     - 7552.0 ps
     - 2001.4 ps
     - 7526.0 ps
   * - phase 0
     - phase 2
     - 4195.9 ps
     - 5008.6 ps
     - 4535.5 ps
     - 4992.5 ps
   * - phase 0
     - phase 3
     - 6716.5 ps
     - 2514.6 ps
     - 7056.3 ps
     - 2487.5 ps
   * - phase 1
     - phase 0
     - 6608.7 ps
     - 2575.0 ps
     - 6998.2 ps
     - 2539.9 ps
   * - phase 1
     - phase 1
     - 9198.7 ps
     - 21.0 ps
     - 9550.9 ps
     - 7.5 ps
   * - phase 2
     - phase 0
     - 4096.3 ps
     - 5078.8 ps
     - 4482.2 ps
     - 5045.3 ps
   * - phase 2
     - phase 2
     - 9198.7 ps
     - 21.0 ps
     - 9550.9 ps
     - 7.5 ps
   * - phase 3
     - phase 0
     - 1543.5 ps
     - 7653.3 ps
     - 1932.3 ps
     - 7587.9 ps
   * - phase 3
     - phase 3
     - 9198.7 ps
     - 21.0 ps
     - 9550.9 ps
     - 7.5 ps

In capture:

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - launch
     - capture
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - phase 0
     - phase 0
     - 4189.1 ps
     - 10.3 ps
     - 4516.3 ps
     - 4.6 ps
   * - phase 0
     - phase 1
     - 1657.5 ps
     - 7544.7 ps
     - 2001.4 ps
     - 7522.1 ps
   * - phase 0
     - phase 2
     - 4191.0 ps
     - 5008.6 ps
     - 4529.2 ps
     - 4992.5 ps
   * - phase 0
     - phase 3
     - 6697.4 ps
     - 2514.6 ps
     - 7024.7 ps
     - 2487.5 ps
   * - phase 1
     - phase 0
     - 6608.7 ps
     - 2575.0 ps
     - 6994.0 ps
     - 2539.9 ps
   * - phase 1
     - phase 1
     - 3791.0 ps
     - 14.8 ps
     - 4383.2 ps
     - 4.6 ps
   * - phase 2
     - phase 0
     - 4096.3 ps
     - 5063.6 ps
     - 4482.2 ps
     - 5036.3 ps
   * - phase 2
     - phase 2
     - 3690.3 ps
     - 14.8 ps
     - 4330.6 ps
     - 4.6 ps
   * - phase 3
     - phase 0
     - 1543.5 ps
     - 7583.0 ps
     - 1932.3 ps
     - 7551.0 ps
   * - phase 3
     - phase 3
     - 3609.0 ps
     - 14.8 ps
     - 4267.4 ps
     - 4.6 ps

Every crossing between phases has at least 2.5 ns of the phase period for
setup, and its hold slack is at least 2487.5 ps, as the stagger intends.
Within one phase, capture is tighter than shift in hold at both corners, and
in setup at the fast corner and within phases 1 to 3, where the functional
paths replace the short scan paths. Within phase 0 the setup slack at the
slow corner is much the same in both modes, 4207.3 ps in shift and
4189.1 ps in capture. The flat figures differ from sign-off's above because
flat timing reads the partitions' own registers, where sign-off reads their
timing views, and it finds a reference register on every phase.

Phase arrivals
--------------

Each phase must clock its registers within 150 ps of its nominal offset
from phase 0. Two measurements are given. The flow's clock report after
routing takes the partitions' insertion delay from their timing views and
gives each domain's registers one figure. ``scripts/clock_skew.tcl`` reads
the whole hierarchy flat and measures every flop against the mean of
phase 0.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 19 19

   * - phase
     - offset
     - registers, slow (flow report)
     - off by, slow (flow report)
     - spread, slow (flat)
     - spread, fast (flat)
   * - 0
     - 0 ns
     - 876.6 to 996.2 ps
     - 97.1 ps
     - -28.9 to +90.7 ps
     - -13.4 to +23.5 ps
   * - 1
     - 2.5 ns
     - 3390.9 ps
     - 8.2 ps
     - -16.4 to +9.8 ps
     - -2.0 to +20.4 ps
   * - 2
     - 5.0 ns
     - 5919.0 ps
     - 19.8 ps
     - +11.6 to +37.8 ps
     - +20.3 to +42.6 ps
   * - 3
     - 7.5 ns
     - 8454.0 ps
     - 54.9 ps
     - +46.7 to +72.8 ps
     - +45.9 to +68.3 ps

All figures are from run t12 with the partitions of run p13. The flow
report's figures count from the edge of ``test_clk`` at its pin. At the fast
corner the flow report puts the phases within 19.7, 0.9, 21.4 and 47.0 ps of
their offsets. The flat measurement includes 30,596 flops, every flop but
the two divider flops, and its worst figure is 90.7 ps (phase 0, slow
corner). Phase 0 also clocks the top's 278 fabric registers, which the flow
report places at 917.2 to 996.2 ps against 896.1 ps for the mean of the
top's core registers.

Timed ``scan_en`` window
------------------------

Every test constraint set holds ``scan_en`` constant, so neither sign-off
nor the flat timing times a path from it. ``make scan-en-window`` reads the
routed hierarchy flat with the test constraints, leaves ``scan_en`` free and
launches it at phase 3's edge as that edge reaches the registers (input
delay 0 against the register nearest the phase's mean arrival). For each
phase it reads the worst setup and hold slack of the paths from
``scan_en``. Setup slack is how much later the change may come, hold slack
how much earlier. The check fails when the window is empty at a corner or
when the corners' windows do not overlap, and ``make
scan-en-window-bad-input`` shows it failing on a netlist whose phase 0 scan
enable comes through 30 delay cells. The figures below are from runs p13
and t12.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - phase
     - corner
     - setup, hold
     - worst endpoints (setup; hold)
   * - 0
     - slow
     - 731.8, 7681.1 ps
     - ``u_verdict_link3.pin_data[31]``; ``u_ahb_slave.access_address[0]``
   * - 1
     - slow
     - 3647.1, 5636.1 ps
     - ``u_part1/u_sram_session.u_ram``; ``u_part1/u_window.g_entry[3].descriptor[4]``
   * - 2
     - slow
     - 5906.1, 3311.5 ps
     - ``u_part2/u_sram_session.u_ram``; ``u_part2/u_window.g_entry[3].descriptor[4]``
   * - 3
     - slow
     - 8151.9, 1016.6 ps
     - ``u_part3/u_sram_session.u_ram``; ``u_part3/u_window.g_entry[3].descriptor[4]``
   * - 0
     - fast
     - 1499.1, 7656.0 ps
     - ``u_verdict_link3.pin_data[31]``; ``u_ahb_slave.access_address[0]``
   * - 1
     - fast
     - 4207.8, 5371.2 ps
     - ``u_part1/u_sram_session.u_ram``; ``u_part1/u_window.g_entry[2].descriptor[2]``
   * - 2
     - fast
     - 6566.1, 2972.7 ps
     - ``u_part2/u_sram_session.u_ram``; ``u_part2/u_window.g_entry[2].descriptor[2]``
   * - 3
     - fast
     - 8939.3, 583.1 ps
     - ``u_part3/u_sram_session.u_ram``; ``u_part3/u_window.g_entry[2].descriptor[2]``

The change may therefore come from 1016.6 ps before to 731.8 ps after
phase 3's edge at the slow corner, and from 583.1 ps before to 1499.1 ps
after it at the fast one. With the protocol's rule that phase 3 captures
first, the tester's window is the first 700 ps after phase 3's edge, not
the whole 2.5 ns to phase 0. Phase 0 binds at the scan enable of
``u_verdict_link3.pin_data[31]``, a register of stream 3's verdict link. On
the worst slow path, phase 3's edge reaches the reference register
1031.7 ps after ``test_clk`` and phase 0's reaches that register 825.0 ps
after it, so the clock arrivals take 206.7 ps of the 2.5 ns. ``scan_en``
then takes 1520.7 ps from its pin to the register's SE pin, through 22
buffers that the flow placed for slew and timing repair, and the register's
setup takes 40.5 ps more. The partitions' SRAMs meet phases 1 to 3 with at
least 3.6 ns to spare.

Shift power and IR drop
-----------------------

The shift load is every flop output toggling in half the cycles of its
phase, at 100 MHz, with each SRAM at 0.2 mW as the Power section of the
specification gives.
Power is taken at the typical corner and its 0.7 V supply. The top's
analysis holds each partition at the partition's own shift load. Both
analyses read the flow's routed files of runs p13 and t12.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load (runs p13 and t12, checks)
     - partition
     - block
   * - standard cells
     - 3.199 mW
     - 11.132 mW
   * - SRAMs, 0.2 mW each
     - 0.800 mW
     - 0.800 mW
   * - four partitions
     - \-
     - 15.996 mW
   * - load
     - 3.999 mW
     - 27.928 mW
   * - 1.25 times the load
     - 4.999 mW
     - 34.910 mW

The drop is linear in the load, so the drop at 1.25 times the load is the
analysed drop times 1.25. The project's script compares that figure with
the share of each level at the load (1.8% top, 0.6% partition), which is
stricter than the limit of 3% at 1.25 times the load.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - static drop
     - partition VDD
     - partition VSS
     - top VDD
     - top VSS
   * - shift, 1.25 times the load (p13, t12 checks)
     - 0.175%
     - 0.163%
     - 0.600%
     - 0.559%
   * - functional, at the load (recording runs of p13 and t12)
     - 0.322%
     - 0.265%
     - 1.105%
     - 0.896%
   * - share at the load
     - 0.6%
     - 0.6%
     - 1.8%
     - 1.8%

The functional figures count each SRAM at 5 mW, as the Power section of the
specification gives, over the workload's full-rate window, and the top
counts each partition at the power of the partition's recording run. The
higher of the two drops at each level sets the grid, and in release 1.4 that
is the functional load at both levels.

What was not run
----------------

These items were not checked in any run and remain open.

* Capture was simulated for the three flops behind scan multiplexers only
  (``make scan-capture``, four patterns on the routed top of run t12). No
  pattern was generated by ATPG or run for any other flop.
* The pairwise phase timing was run at the slow and fast corners only, and
  on the flow's routed files of t12 only in shift at the slow corner.
* The sign-off figures of this guide come from recording runs of t12 and
  p13, which ran part of the sign-off checks, and not from whole sign-off
  runs at the release bars.
