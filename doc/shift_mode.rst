Purslane-URE shift and capture
==============================

In test mode the block runs every register from ``test_clk`` through four
shift phases. A two-flop Johnson counter divides ``test_clk`` (2.5 ns) into
``test_phase0`` to ``test_phase3``, each with a 10 ns period and each rising
2.5 ns after the one before. Phase 0 clocks the top's own registers, the
AHB-Lite slave and ``u_part0``. Phase k clocks ``u_part<k>``. The stagger
spreads the shift current over the phase period, and every chain stays on
one phase because of it. This guide is for the test and power engineers who
integrate the block. Every figure comes from the handed-over
layouts, run p9 of the partition and run t8 of the top. The sign-off
figures are from their sign-off runs, and the others from the project's
checks on the same two layouts.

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
partitions at entry. The scan shift simulation of run t8 saw exactly that
edge, one in domain 2 and one in domain 3, and no other rise off its phase.

To return to functional mode, stop ``core_clk`` and ``fabric_clk``, lower
``test_mode``, start the clocks and apply both resets.

Shift and capture
~~~~~~~~~~~~~~~~~

In shift, ``scan_en`` is high and each chain moves one bit in every period
of its own phase, at 100 MHz. Capture is a slow capture on the phases. With
``scan_en`` low, one capture pulses the phases in the order 0, 1, 2, 3.

``scan_en`` may change only between a rising edge of phase 3 and the next
rising edge of phase 0. Outside that window a phase edge would find some
flops shifting and others capturing. Timing narrows the window to its first
900 ps. The change must reach every scan enable, clock gate and SRAM enable
of phase 0 before phase 0's edge, and the SRAM enables of the bank column
are the last to meet setup. Read flat on the release build of runs p9 and
t8 (``make scan-en-window``), a change launched at phase 3's edge as it
reaches the registers meets setup into phase 0 if it comes at most 901.1 ps
after that edge at the slow corner and 1601.4 ps after it at the fast one.
It meets hold into phase 3 if it comes no earlier than 876.5 ps (slow) or
490.2 ps (fast) before that edge. Change ``scan_en`` between phase 3's
rising edge at the registers and 900 ps after it. The phase arrival table
below relates that edge to ``test_phase0_out``. Each SRAM wrapper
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

========== =============================== =============================== ==========
corner     ``test_phase0_out`` at the pin  phase 0 at its registers, mean  difference
========== =============================== =============================== ==========
slow       594.8 ps                        892.2 ps                        297.4 ps
fast       299.9 ps                        457.2 ps                        157.3 ps
========== =============================== =============================== ==========

Both columns count from the edge of ``test_clk`` at its pin. They come from
``make phase-timing`` in shift mode on run t8, which reads both levels flat,
so the mean includes the 9,473 flops of phase 0, those of ``u_part0`` among
them. In capture mode the mean is 1.3 ps later at the slow corner and
0.5 ps later at the fast one.

Scan chains
-----------

Each level has eight chains of its own, stitched by location after the
first global placement and brought to its own scan pins. No chain leaves its
level. The block has 40 chains at its pins, since each partition's eight
chains run straight from the top's pins to its own.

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
     - p9
   * - ``ure_top``, own flops
     - 8
     - 370 (chains 32, 36 and 38), 369 (chains 33, 34, 35, 37 and 39),
       2,955 in all
     - 0.27%
     - e1
   * - block pins
     - 40
     - 815 (chains 0 to 31), 369 or 370 (chains 32 to 39), 29,035 in all
     - \-
     - e1

Each level must be balanced within 5%. The longest chain sets the shift
time, so one load or unload takes 815 phase periods,
8.15 us at 100 MHz.

Every scan flop of the kit drives its chain from its inverted output. A
partition chain of odd length ends in an inverter, so all 32 partition
chains at the block's pins are non-inverting. The top's own chains have no
such inverter. In release 1.1 (run e1) chains 32, 36 and 38 (370 flops)
are non-inverting, and chains 33, 34, 35, 37 and 39 (369 flops each)
invert, so your patterns must expect the complement at those outputs. In
release 1.0 (run t8) chain 32 alone was non-inverting.

Three flops of the AHB-Lite slave are not scan flops in release 1.1, because
the kit has no scan flop with an asynchronous clear: the two flops of its
fabric reset synchronizer (``u_ahb_slave.u_reset_sync``) and the flag of an
address phase taken during the reset (``u_ahb_slave.cut_pending``). Hold
``fabric_rst_n`` high through shift and capture, so that the synchronizer
holds 1 two phase 0 edges after test mode is entered, and pulse it once
before the first pattern, so that the flag is known.

The scan shift simulation of run t8 shifted every chain with ``scan_en``
high and compared 112 bits on each. All 8 chains of the partition and all
40 chains of the block passed, with every domain clocked on its own phase.
In the release run the simulation read the top's placed layout. It now
reads the top's routed layout, with its hold buffers and ECO, and a run of
its own on the release build passed all 40 block chains the same way. That
simulation shifts only. Capture and the ``scan_en`` window were not
simulated. The window is timed instead (``make scan-en-window``, below).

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
chain that does not end at its own output. On run t8 it traced 40 chains
and 29,033 flops with no phase crossing and no lockup latch. ``make
scan-phases-bad-input`` runs it on a small netlist whose second chain passes
from phase 0 into phase 1, and passes only when the check fails there.

Shift and capture timing
------------------------

Sign-off times the top with the partitions read as blocks from their timing
views, and the partition alone on its one clock. The table gives its worst
slack in each mode and corner with the path that sets it. Shift and capture
give the same figures at both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - level
     - corner
     - slack
     - worst path
   * - top (t8)
     - setup, slow
     - 1528.1 ps
     - ``u_part3/slreq_valid`` to ``u_bank3.sram_address[2]`` (phase 3 into phase 0)
   * - top (t8)
     - setup, fast
     - 1918.8 ps
     - ``u_part3/slreq_slice[1]`` to ``u_bank3.sram_address[7]`` (phase 3 into phase 0)
   * - top (t8)
     - hold, slow
     - 17.2 ps
     - ``u_crossbar.gen_queue[1].u_queue.held_length[3]`` to the SI pin of ``u_bank0.request_length[2]``
   * - top (t8)
     - hold, fast
     - 5.6 ps
     - ``u_bank0.entry[76]`` to the SI pin of ``u_bank1.entry[116]``
   * - partition (p9)
     - setup, slow
     - 1662.2 ps
     - ``mnt_index[3]`` to ``u_maintenance.buffer[81]``
   * - partition (p9)
     - setup, fast
     - 1754.4 ps
     - ``u_slice_link.slreq_slot[1]`` to the output ``slreq_slot[1]``
   * - partition (p9)
     - hold, slow
     - 9.6 ps
     - ``desc_data[0]`` to ``u_intake.intake_descriptor[0]``
   * - partition (p9)
     - hold, fast
     - 7.5 ps
     - ``u_flow_counter.advanced_count[31]`` to the SI pin of ``u_commit.prep_flow[31]``

Every worst hold path starts and ends on the same clock. The figures are
those of the release run (``runs/release.rst``, sign-off command 1.6d). On
the same partition layout, that version reads the fast corner's setup
slack 124.7 ps lower than the version before it did, with an output port
at the end of the worst path. The slow corner and every hold figure are
unchanged.

In shift and capture the partition's port budgets are pushed out by 7.5 ns
for setup, because a partition and the top can be that far apart in phase.
The hold budgets stay those of partition 0. A path from the top (phase 0)
into ``u_part<k>``, for k from 1 to 3, has 2.5k ns of the phase period,
and a path from ``u_part<k>`` back to the top has 10 - 2.5k ns. The
tightest crossings are therefore those between phase 0 and phase 1 (top
into ``u_part1``) and between phase 3 and phase 0 (``u_part3`` into the
top). Sign-off's worst setup path in these modes is of the second kind.

Sign-off does not break the slack down by launching clock, so
``scripts/phase_timing.tcl`` (``make phase-timing``) reports the worst
setup and hold slack of every pair of phases. It reads both levels' routed
netlists flat, with each partition's parasitics under its instance, one mode
at one corner per session.

The tables give run t8, read with the partitions of run p9. Pairs that are
missing have no path between them, since every path between two partitions
passes a register of the top.

In shift:

=========== =========== ============ ============ ============ ============
launch      capture     setup, slow  hold, slow   setup, fast  hold, fast
=========== =========== ============ ============ ============ ============
phase 0     phase 0     8459.4 ps    24.5 ps      9163.4 ps    7.5 ps
phase 0     phase 1     1685.5 ps    7595.9 ps    2067.4 ps    7531.4 ps
phase 0     phase 2     4250.9 ps    5062.9 ps    4606.1 ps    5012.4 ps
phase 0     phase 3     6673.8 ps    2497.0 ps    7077.5 ps    2477.2 ps
phase 1     phase 0     6607.0 ps    2548.9 ps    6980.6 ps    2546.2 ps
phase 1     phase 1     9163.7 ps    24.5 ps      9521.4 ps    8.5 ps
phase 2     phase 0     4106.5 ps    5116.3 ps    4480.4 ps    5075.2 ps
phase 2     phase 2     9163.7 ps    24.5 ps      9521.4 ps    8.5 ps
phase 3     phase 0     1536.7 ps    7639.5 ps    1926.5 ps    7588.8 ps
phase 3     phase 3     9163.7 ps    24.5 ps      9521.4 ps    8.5 ps
=========== =========== ============ ============ ============ ============

In capture:

=========== =========== ============ ============ ============ ============
launch      capture     setup, slow  hold, slow   setup, fast  hold, fast
=========== =========== ============ ============ ============ ============
phase 0     phase 0     4117.6 ps    10.2 ps      4509.2 ps    5.5 ps
phase 0     phase 1     1671.0 ps    7566.1 ps    2040.8 ps    7508.8 ps
phase 0     phase 2     4168.9 ps    5062.9 ps    4518.8 ps    5012.4 ps
phase 0     phase 3     6649.9 ps    2497.0 ps    7009.9 ps    2477.2 ps
phase 1     phase 0     6607.0 ps    2548.9 ps    6980.6 ps    2546.2 ps
phase 1     phase 1     3802.9 ps    20.4 ps      4396.1 ps    7.5 ps
phase 2     phase 0     4102.0 ps    5064.7 ps    4476.7 ps    5051.9 ps
phase 2     phase 2     3697.4 ps    20.4 ps      4330.4 ps    7.5 ps
phase 3     phase 0     1536.7 ps    7584.2 ps    1926.5 ps    7563.5 ps
phase 3     phase 3     3551.7 ps    20.4 ps      4242.6 ps    7.5 ps
=========== =========== ============ ============ ============ ============

Every crossing between phases has at least 2.5 ns of the phase period for
setup, and its hold slack is at least 2477.2 ps, as the stagger intends.
Within one phase, capture is tighter than shift because the functional
paths replace the short scan paths. The flat figures differ
from sign-off's above because flat timing reads the partitions' own
registers, where sign-off reads their timing views, and it finds a
reference register on every phase.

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
     - 858.5 to 1023.5 ps
     - 131.2 ps
     - -35.1 to +129.7 ps
     - -14.5 to +51.5 ps
   * - 1
     - 2.5 ns
     - 3353.1 ps
     - 39.2 ps
     - -40.6 to -10.8 ps
     - -1.9 to +18.9 ps
   * - 2
     - 5.0 ns
     - 5897.0 ps
     - 4.7 ps
     - +3.3 to +33.1 ps
     - +24.7 to +45.6 ps
   * - 3
     - 7.5 ns
     - 8432.3 ps
     - 40.0 ps
     - +38.5 to +68.3 ps
     - +48.2 to +69.1 ps

All figures are from run t8. The flow report's figures count from the edge
of ``test_clk`` at its pin. At the fast corner the flow report puts the
phases within 47.3, 2.4, 24.3 and 47.8 ps of their offsets. The flat
measurement includes 29,033 flops, every flop but the two divider flops, and
its worst figure is 129.7 ps (phase 0, slow corner). Phase 0 has the widest
spread because it also clocks the top's 278 fabric registers, which the
flow report places at 927.3 to 1023.5 ps against 886.0 ps for the mean of
the top's core registers.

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
enable comes through 30 delay cells. The figures below are from the release
build of runs p9 and t8.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - phase
     - corner
     - setup, hold
     - worst endpoints (setup; hold)
   * - 0
     - slow
     - 901.1, 7568.9 ps
     - ``u_bank1.u_sram.u_ram`` chip enable; ``u_ahb_slave.core_threshold[3]``
   * - 1
     - slow
     - 3579.7, 5713.2 ps
     - ``u_part1/u_gate.u_fold_gate.u_icg``; ``u_part1/u_window.g_entry[3].flow_base[10]``
   * - 2
     - slow
     - 5968.4, 3283.1 ps
     - ``u_part2/u_gate.u_fold_gate.u_icg``; ``u_part2/u_window.g_entry[3].flow_base[10]``
   * - 3
     - slow
     - 8370.3, 876.5 ps
     - ``u_part3/u_gate.u_fold_gate.u_icg``; ``u_part3/u_window.g_entry[3].flow_base[10]``
   * - 0
     - fast
     - 1601.4, 7597.7 ps
     - ``u_bank1.u_sram.u_ram`` chip enable; ``u_ahb_slave.core_threshold[3]``
   * - 1
     - fast
     - 4195.7, 5401.4 ps
     - ``u_part1/u_sram_group.u_ram``; ``u_part1/u_window.g_entry[3].flow_base[10]``
   * - 2
     - fast
     - 6634.5, 2940.2 ps
     - ``u_part2/u_sram_group.u_ram``; ``u_part2/u_window.g_entry[3].flow_base[10]``
   * - 3
     - fast
     - 9082.9, 490.2 ps
     - ``u_part3/u_sram_group.u_ram``; ``u_part3/u_window.g_entry[3].flow_base[10]``

The change may therefore come from 876.5 ps before to 901.1 ps after phase
3's edge at the slow corner, and from 490.2 ps before to 1601.4 ps after it
at the fast one. Both corners allow 490.2 ps before to 901.1 ps after. With
the protocol's rule that phase 3 captures first, the tester's window is the
first 900 ps after phase 3's edge, not the whole 2.5 ns to phase 0. Phase 0
binds at the banks' SRAMs, whose wrappers gate the chip enable with
``scan_en``. On the worst slow path, phase 3's edge reaches the reference
register 1007.9 ps after ``test_clk`` and phase 0's reaches the SRAM 732.6
ps after it, so the clock arrivals take 275.3 ps of the 2.5 ns. ``scan_en``
then takes 1273.3 ps from its pin to the chip enable, through 26 buffers
that the flow placed for slew and timing repair and one NOR gate, and the
SRAM's setup takes 50 ps more. The partitions' clock gates and SRAMs meet
phases 1 to 3 with at least 3.5 ns to spare.

Shift power and IR drop
-----------------------

The shift load is every flop output toggling in half the cycles of its
phase, at 100 MHz, with each SRAM at 0.2 mW as the Power section of the
specification gives.
Power is taken at the typical corner and its 0.7 V supply. The top's
analysis holds each partition at the partition's own shift load.

============================================ ============ ===========
load (run p9 and t8 checks)                  partition    block
============================================ ============ ===========
standard cells                               3.173 mW     7.043 mW
SRAMs, 0.2 mW each                           0.800 mW     0.800 mW
four partitions                              \-           15.892 mW
load                                         3.973 mW     23.735 mW
1.25 times the load                          4.966 mW     29.669 mW
============================================ ============ ===========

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
   * - shift, 1.25 times the load (p9, t8 checks)
     - 0.154%
     - 0.154%
     - 0.392%
     - 0.493%
   * - functional, at the load (p9, t8 sign-off)
     - 0.296%
     - 0.293%
     - 0.945%
     - 1.005%
   * - share at the load
     - 0.6%
     - 0.6%
     - 1.8%
     - 1.8%

The functional figures count each SRAM at 5 mW, as the Power section of the
specification gives, over the workload's full-rate window. The functional drop is the higher of
the two loads at both levels, so shift does not set the grid.

What was not run
----------------

These items were not checked in any run and remain open.

* No capture was simulated, and no pattern was generated or run.
* The pairwise phase timing was run at the slow and fast corners only.
