Purslane-URE shift and capture
==============================

In test mode the block runs every register from ``test_clk`` through four
shift phases. A two-flop Johnson counter divides ``test_clk`` (2.5 ns) into
``test_phase0`` to ``test_phase3``, each with a 10 ns period and each rising
2.5 ns after the one before. Phase 0 clocks the top's own registers, the
AHB-Lite slave and ``u_part0``. Phase k clocks ``u_part<k>``. The stagger
spreads the shift current over the phase period, and every chain stays on
one phase because of it. This guide is for the test and power engineers who
integrate the block. It describes release 1.2, and every layout figure
comes from the handed-over layouts, run p12 of the partition and run t10
of the top. The sign-off figures are from their sign-off runs, and the
others from the project's checks on the same two layouts.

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
partitions at entry. The scan shift simulation of run t8 (release 1.0) saw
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
of phase 0 before phase 0's edge. Read flat on runs p12 and t10
(``make scan-en-window``), a change launched at phase 3's edge as it
reaches the registers meets setup into phase 0 if it comes at most
1002.8 ps after that edge at the slow corner and 1697.1 ps after it at the
fast one. It meets hold into phase 3 if it comes no earlier than 785.4 ps
(slow) or 441.1 ps (fast) before that edge. Change ``scan_en`` between phase
3's rising edge at the registers and 1000 ps after it. The phase arrival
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
     - 489.7 ps
     - 825.3 ps
     - 335.6 ps
   * - fast
     - 246.5 ps
     - 433.0 ps
     - 186.5 ps

Both columns count from the edge of ``test_clk`` at its pin. The pin's
arrival comes from ``make phase-timing`` in shift mode on run t10, and the
mean from the flat timing of the same run in shift mode. Both read both
levels flat, so the mean includes the flops of ``u_part0``, and the flat
skew check counts 9,478 flops on phase 0. In capture mode the mean is
3.6 ps later at the slow corner and 2.5 ps later at the fast one.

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
     - 815 each, 6,520 in all
     - 0%
     - p12
   * - ``ure_top``, own flops
     - 8
     - 371 (chain 33), 370 (chains 32 and 34), 369 (the others),
       2,956 in all
     - 0.54%
     - r1
   * - block pins
     - 40
     - 815 (chains 0 to 31), 369 to 371 (chains 32 to 39), 29,036 in all
     - \-
     - r1

Each level must be balanced within 5%. The longest chain sets the shift
time, so one load or unload takes 815 phase periods,
8.15 us at 100 MHz.

Every scan flop of the kit drives its chain from its inverted output. A
partition chain of odd length ends in an inverter, so all 32 partition
chains at the block's pins are non-inverting. The top's own chains have no
such inverter, so a chain of even length is non-inverting and a chain of
odd length inverts. Your patterns must expect the complement at the outputs
of chains 33, 35, 36, 37, 38 and 39. In release 1.2 (run t10) chain 33 was
non-inverting, in release 1.1 (run e1) chains 32, 36 and 38 were the
non-inverting ones, and in release 1.0 (run t8) chain 32 alone.

Three flops of the AHB-Lite slave have an asynchronous set or clear, for
which the kit has no scan flop: the slave's reset flag
(``u_ahb_slave.reset_hold``) and the registers that drive ``ahb_hreadyout``
and ``ahb_hresp`` (``u_ahb_slave.ready`` and ``u_ahb_slave.hresp``). Since
release 1.3 each sits behind a scan multiplexer (``eco_scan_mux_*``) whose
select is ``scan_en``, and ``test_mode`` holds its asynchronous input
inactive, so all three shift and capture like any scan flop. ``ready`` and
``hresp`` keep their places in chains 38 and 33, and the reset flag joined
chain 33. In release 1.2 and 1.1 the reset synchronizer's two flops and
the flag ``cut_pending`` were on no chain, and the tester had to pulse
``fabric_rst_n`` once before the first pattern. That pulse is no longer
needed, because every flop of the slave is now loaded by shift. In capture
``fabric_rst_n`` is an ordinary input of the reset flag, so hold it high
unless a pattern means to reset the slave.

``make scan-capture`` simulates capture on the ECO's routed netlist, with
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
scan input, and the capture of that flop alone must fail.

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
   * - partition (p12)
     - by location
     - 1,499 of 6,520
     - -26.0 ps
   * - partition (p12)
     - by leaf
     - 105 of 6,520
     - -28.7 ps
   * - top (t10)
     - by location
     - 224 of 2,931
     - -48.7 ps
   * - top (t10)
     - by leaf
     - 23 of 2,853
     - -48.9 ps

In the partition every link that still fails after the new order joins two
leaves, and none lies within one leaf. Its leaves are clocked between 148.9
and 167.4 ps at the fast corner (p12). The routed partition of run p12
holds 405 hold buffers on its scan links, where run p9 of release 1.1 held
5,556. The routed top of run t10 holds 297 hold buffers on its scan links.

The scan shift simulation shifts every chain with ``scan_en`` high and
compares 112 bits on each, with every domain clocked on its own phase. It
reads the top's routed layout, with its hold buffers and ECO. Its result on
runs p12 and t10: all 8 chains of the partition and all 40 chains of the
block passed. That simulation shifts only. Capture and the ``scan_en``
window were not simulated. The window is timed instead
(``make scan-en-window``, below).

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
chain that does not end at its own output. Its result on runs p12 and t10:
40 chains and 29,035 flops traced, with no phase crossing and no lockup
latch. ``make scan-phases-bad-input`` runs it on a small netlist whose
second chain passes from phase 0 into phase 1, and passes only when the
check fails there.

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
   * - top (t10)
     - setup, slow
     - 1551.1 ps
     - ``u_part3/slreq_slice[0]`` to ``u_bank0.sram_address[3]`` (phase 3 into phase 0)
   * - top (t10)
     - setup, fast
     - 1945.5 ps
     - ``u_part3/slreq_slice[1]`` to ``u_crossbar.gen_queue[3].u_queue.left_count[0]`` (phase 3 into phase 0)
   * - top (t10)
     - hold, slow
     - 14.2 ps
     - ``u_bank0.request_length[7]`` to ``u_bank0.lookup_length[7]``
   * - top (t10)
     - hold, fast
     - 7.9 ps
     - ``u_bank1.response_valid[1]`` to the SI pin of ``u_maintenance.result[32]``
   * - partition (p12)
     - setup, slow
     - 1642.6 ps
     - the input ``verdict_ready`` to the clock gate ``u_window.g_entry[3].u_flow_gate.u_icg``
   * - partition (p12)
     - setup, fast
     - 1747.9 ps
     - ``u_slice_link.slreq_slot[1]`` to the output ``slreq_slot[1]``
   * - partition (p12)
     - hold, slow
     - 12.6 ps
     - ``u_window.g_entry[9].session_base[44]`` to the SI pin of ``u_window.g_entry[8].session_base[44]``
   * - partition (p12)
     - hold, fast
     - 3.6 ps
     - ``u_window.g_entry[0].descriptor[56]`` to the SI pin of ``u_commit.verdict_data[5]``

The figures are those of the sign-off runs of release 1.2.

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

The tables give run t10, read with the partitions of run p12. Pairs that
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
     - 4204.6 ps
     - 14.5 ps
     - 9180.4 ps
     - 6.3 ps
   * - phase 0
     - phase 1
     - 1693.6 ps
     - 7555.6 ps
     - 2061.2 ps
     - 7518.6 ps
   * - phase 0
     - phase 2
     - 4249.6 ps
     - 5020.7 ps
     - 4588.3 ps
     - 4997.0 ps
   * - phase 0
     - phase 3
     - 6742.4 ps
     - 2528.0 ps
     - 7081.4 ps
     - 2506.9 ps
   * - phase 1
     - phase 0
     - 6584.5 ps
     - 2600.4 ps
     - 6976.5 ps
     - 2560.0 ps
   * - phase 1
     - phase 1
     - 3746.9 ps
     - 14.5 ps
     - 9513.6 ps
     - 6.3 ps
   * - phase 2
     - phase 0
     - 4088.0 ps
     - 5132.7 ps
     - 4477.8 ps
     - 5080.7 ps
   * - phase 2
     - phase 2
     - 3639.7 ps
     - 14.5 ps
     - 9513.6 ps
     - 6.3 ps
   * - phase 3
     - phase 0
     - 1550.0 ps
     - 7655.2 ps
     - 1946.7 ps
     - 7604.0 ps
   * - phase 3
     - phase 3
     - 3641.0 ps
     - 14.5 ps
     - 9513.6 ps
     - 6.3 ps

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
     - 4204.6 ps
     - 12.3 ps
     - 4540.6 ps
     - 3.6 ps
   * - phase 0
     - phase 1
     - 1693.6 ps
     - 7534.1 ps
     - 2048.5 ps
     - 7501.2 ps
   * - phase 0
     - phase 2
     - 4239.0 ps
     - 5020.7 ps
     - 4556.3 ps
     - 4997.0 ps
   * - phase 0
     - phase 3
     - 6685.2 ps
     - 2528.0 ps
     - 7028.3 ps
     - 2506.9 ps
   * - phase 1
     - phase 0
     - 6584.5 ps
     - 2600.4 ps
     - 6976.5 ps
     - 2560.0 ps
   * - phase 1
     - phase 1
     - 3728.7 ps
     - 12.3 ps
     - 4365.4 ps
     - 3.6 ps
   * - phase 2
     - phase 0
     - 4088.0 ps
     - 5120.4 ps
     - 4477.8 ps
     - 5067.2 ps
   * - phase 2
     - phase 2
     - 3613.0 ps
     - 12.3 ps
     - 4289.9 ps
     - 3.6 ps
   * - phase 3
     - phase 0
     - 1550.0 ps
     - 7603.2 ps
     - 1946.7 ps
     - 7562.5 ps
   * - phase 3
     - phase 3
     - 3561.1 ps
     - 12.3 ps
     - 4255.2 ps
     - 3.6 ps

Every crossing between phases has at least 2.5 ns of the phase period for
setup, and its hold slack is at least 2506.9 ps, as the stagger intends.
Within one phase, capture is tighter than shift in hold at both corners and
in setup at the fast corner, where the functional paths replace the short
scan paths. At the slow corner the setup slack within one phase is much the
same in both modes, 4204.6 ps for phase 0 in each and at most 79.9 ps apart
for the others, because the tester's own ports set it: the AHB-Lite inputs
change 5 ns after phase 0, and the worst of them in shift at the slow corner
is ``ahb_hwdata[30]`` into ``u_ahb_slave.staged_threshold[14]`` (4204.6 ps).
The flat figures differ from
sign-off's above because flat timing reads the partitions' own registers,
where sign-off reads their timing views, and it finds a reference register
on every phase.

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
     - 794.0 to 922.3 ps
     - 94.0 ps
     - -34.9 to +93.3 ps
     - -16.4 to +27.1 ps
   * - 1
     - 2.5 ns
     - 3341.5 ps
     - 13.2 ps
     - +4.6 to +39.4 ps
     - +12.7 to +35.9 ps
   * - 2
     - 5.0 ns
     - 5879.7 ps
     - 51.3 ps
     - +42.5 to +77.3 ps
     - +34.9 to +58.0 ps
   * - 3
     - 7.5 ns
     - 8383.8 ps
     - 55.4 ps
     - +46.6 to +81.4 ps
     - +43.9 to +67.1 ps

All figures are from run t10. The flow report's figures count from the
edge of ``test_clk`` at its pin. At the fast corner the flow report puts
the phases within 21.9, 14.7, 36.9 and 45.9 ps of their offsets. The flat
measurement includes 29,038 flops, every flop but the two divider flops,
and its worst figure is 93.3 ps (phase 0, slow corner). Phase 0 also clocks
the top's 280 fabric registers, which the flow report places at 828.6 to
922.3 ps against 824.7 ps for the mean of the top's core registers.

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
enable comes through 30 delay cells. The figures below are from runs p12
and t10.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - phase
     - corner
     - setup, hold
     - worst endpoints (setup; hold)
   * - 0
     - slow
     - 1002.8, 7624.0 ps
     - ``u_bank1.u_result_gate.u_icg``; ``u_ahb_slave.core_threshold[9]``
   * - 1
     - slow
     - 3741.0, 5561.6 ps
     - ``u_part1/u_session_counter.u_write_gate.u_icg``; ``u_part1/u_gate.gate_slot[3]``
   * - 2
     - slow
     - 5950.6, 3249.2 ps
     - ``u_part2/u_session_counter.u_write_gate.u_icg``; ``u_part2/u_gate.gate_slot[3]``
   * - 3
     - slow
     - 8454.0, 785.4 ps
     - ``u_part3/u_session_counter.u_write_gate.u_icg``; ``u_part3/u_gate.gate_slot[3]``
   * - 0
     - fast
     - 1697.1, 7610.0 ps
     - ``u_bank1.u_result_gate.u_icg``; ``u_ahb_slave.core_threshold[9]``
   * - 1
     - fast
     - 4271.3, 5316.9 ps
     - ``u_part1/u_sram_session.u_ram``; ``u_part1/u_gate.gate_slot[3]``
   * - 2
     - fast
     - 6621.8, 2923.5 ps
     - ``u_part2/u_sram_session.u_ram``; ``u_part2/u_gate.gate_slot[3]``
   * - 3
     - fast
     - 9118.1, 441.1 ps
     - ``u_part3/u_sram_session.u_ram``; ``u_part3/u_gate.gate_slot[3]``

The change may therefore come from 785.4 ps before to 1002.8 ps after
phase 3's edge at the slow corner, and from 441.1 ps before to 1697.1 ps
after it at the fast one. With the protocol's rule that phase 3 captures
first, the tester's window is the first 1000 ps after phase 3's edge, not
the whole 2.5 ns to phase 0. Phase 0 binds at the clock gate
``u_bank1.u_result_gate.u_icg`` of slice bank 1, which takes ``scan_en``
as its test enable. On the worst slow path, phase 3's edge reaches the
reference register 955.9 ps after ``test_clk`` and phase 0's reaches the
clock gate 644.1 ps after it, so the clock arrivals take 311.8 ps of the
2.5 ns. ``scan_en`` then takes 1109.3 ps from its pin to the clock gate,
through 19 buffers that the flow placed for slew and timing repair, and the
gate's setup takes 71.1 ps more. The partitions' clock gates and SRAMs meet
phases 1 to 3 with at least 3.7 ns to spare.

Shift power and IR drop
-----------------------

The shift load is every flop output toggling in half the cycles of its
phase, at 100 MHz, with each SRAM at 0.2 mW as the Power section of the
specification gives.
Power is taken at the typical corner and its 0.7 V supply. The top's
analysis holds each partition at the partition's own shift load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load (runs p12 and t10, checks)
     - partition
     - block
   * - standard cells
     - 3.220 mW
     - 7.772 mW
   * - SRAMs, 0.2 mW each
     - 0.800 mW
     - 0.800 mW
   * - four partitions
     - \-
     - 16.080 mW
   * - load
     - 4.020 mW
     - 24.652 mW
   * - 1.25 times the load
     - 5.025 mW
     - 30.815 mW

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
   * - shift, 1.25 times the load (p12, t10 checks)
     - 0.168%
     - 0.183%
     - 0.501%
     - 0.467%
   * - functional, at the load (p12, t10 sign-off)
     - 0.227%
     - 0.231%
     - 1.085%
     - 0.924%
   * - share at the load
     - 0.6%
     - 0.6%
     - 1.8%
     - 1.8%

The functional figures count each SRAM at 5 mW, as the Power section of the
specification gives, over the workload's full-rate window, and the top
counts each partition at its own sign-off power. The higher of the two drops at
each level sets the grid, and in release 1.2 that is the functional load at
both levels.

What was not run
----------------

These items were not checked in any run and remain open.

* Capture was simulated for the three flops behind scan multiplexers only
  (``make scan-capture``, four patterns on the ECO's routed netlist). No
  pattern was generated by ATPG or run for any other flop.
* The pairwise phase timing was run at the slow and fast corners only.
