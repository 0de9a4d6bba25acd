Verification results and known misses
=====================================

Purslane-URE is signed off level by level. The sign-off command judges the
partition (``ure_partition``) and the top (``ure_top``) against their own
configurations, and the project's checks then read the routed hierarchy
flat for the figures that no single level shows. The sign-off command's
mutants check plants 30 faults in the RTL and 20 more in control logic, and
a level passes it when the testbench catches at least 85% of the first and
70% of the second. The figures below come from the release runs of 1.0
(partition run p9, top run t8) and 1.1 (top run e1), which the "Release run"
record describes, and for release 1.4 from its runs p13 and t12. Release 1.2
changes neither the RTL nor the testbench, and the README of each release
gives its figures.

Release 1.4
-----------

Release 1.4 changes the slice request credits and the crossbar's queues,
and its benches and checks are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - test
     - release 1.3 sources
     - release 1.4 sources
   * - ``contention`` run, two streams at full offer on random slices
       (2,000 cycles)
     - FAIL, 0.4315 and 0.4430 descriptors per cycle
       (``make credits-bench-release``)
     - pass, 0.5000 and 0.5000, round trips 17 to 21 cycles
   * - partition at WINDOW 8, 0 to 3 lost grants per request
       (``make credits-unit``)
     - FAIL at 1, 2 and 3 lost grants (0.3335, 0.2500, 0.2000)
     - pass, 0.5000, 0.5000, 0.4445, 0.4000
   * - crossbar tag wait and the mark against a write (R36, R37,
       ``make crossbar-unit``)
     - \-
     - 9 of 9 cases pass; a queue whose write beats the mark fails the four
       R37 cases (``make crossbar-unit-bad-input``)
   * - four-state run of reset and test-mode entry (``make xprop``)
     - \-
     - pass; a test clock divider without its clear fails
       (``make xprop-bad-input``)
   * - workload run
     - 2.0000 descriptors per cycle, 13 cycles
     - 2.0000 descriptors per cycle, 13 cycles

The release runs of 1.4 drew their own mutants from its sources. The
partition's run caught 27 of 30 (90%) and 18 of 20 in control (90%); #2,
#24, #95 and #109 survive as in 1.2, and #7 holds bit 1 of the credit count
at 1 in ``credits != 0``, which changes no output by reasoning (with 12
credits the count reaches zero only when no descriptor waits at the gate;
no proof of it was run). The top's run caught 25 of 30 (83.3%) and 19 of 20
in control (95%), short of the 85% bar, so the top is not signed off:

- #8 and #104 take the request-seen and idle terms out of the flush
  acknowledge, which only the project's probe bench reaches (as #9 and
  #104 of 1.3).
- #9 inverts a bit of the byte counter's saturation constant, which only
  the saturation run reaches, and that run is not among the twelve that
  sign-off takes.
- #11 holds ``u_part3``'s initialization flag in one of its flow memory's
  write conditions, and #26 holds ``u_part3``'s commit off one window
  entry's older-group update.
- #12 holds bit 0 of the slice of queue 2's twelfth entry at 1 in its bank
  match, which only a queue holding 12 requests reaches.

A bench phase that sends all four streams to the slices of one bank was
tried against #12 in a scratch copy of the bench. The four streams carried
0.5000 descriptors per cycle together, but a copy of #12 planted in every
queue's twelfth entry still passed it: a granted request keeps its window
entry until its verdict, so a queue seldom or never holds 12 requests. The
phase was not kept. The crossbar's own bench (``make crossbar-unit``)
fills the queues to 12 by holding the bank with maintenance grants, and it
fails on that planted copy, but the sign-off command's mutants check runs
only the top's bench.

Weak points of these tests: the two-stream phase runs one seed over 2,000
cycles, and at WINDOW 12 it never reaches the lost-grant counts at which
the window's rate falls below 0.5, which only the partition bench at
WINDOW 8 shows. The partition bench's crossbar model loses the same number
of grants on every request and returns no two credits together. The
crossbar bench fills the four queues by holding the bank with maintenance
grants, which the controller never does, and models the controller rather
than running it. The bench's slice clear case against requests at a
contended bank was written for two credits: its sweep still passes, but no
longer starts where it was meant to, since a request no longer waits for a
credit there. The flat functional setup of the top's ``verdict0_ready``
input is +0.3 ps at the slow corner (sign-off reads +27.4 ps on the same
path).

Results of releases 1.0 and 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 15 18 27 27

   * - target
     - specification
     - partition (p9)
     - top, release 1.0 (t8)
     - top, release 1.1 (e1)
   * - core clock, func
     - 0.943 ns, 28 ps setup and 8 ps hold uncertainty
     - setup +76.1 ps (SS), +197.4 ps (FF); hold +9.6 ps (SS), +7.5 ps (FF);
       TNS 0
     - setup +35.2 ps (SS), +283.2 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF);
       TNS 0
     - setup +35.0 ps (SS), +282.9 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF);
       TNS 0
   * - shift and capture
     - four 10 ns phases 2.5 ns apart
     - setup +1662.2 ps (SS), +1754.4 ps (FF); hold +9.6 ps (SS), +7.5 ps
       (FF); TNS 0
     - setup +1528.1 ps (SS), +1918.8 ps (FF); hold +17.2 ps (SS), +5.6 ps
       (FF); TNS 0
     - setup +1527.2 ps (SS), +1918.4 ps (FF); hold +17.2 ps (SS), +5.6 ps
       (FF); TNS 0
   * - flat timing of the hierarchy
     - every mode and corner
     - \-
     - func setup +30.3 ps (slow), +275.7 ps (fast), hold +17.7 and +5.5 ps;
       shift and capture setup +1536.7 ps, hold at least +5.5 ps
     - func setup +29.1 ps (slow), +275.6 ps (fast), hold +17.7 and +5.6 ps;
       shift and capture setup +1536.3 ps, hold at least +5.6 ps
   * - port budgets
     - 380 ps links, 1.0 ns AHB-Lite, 5 ns scan
     - sdc check passes
     - sdc check passes, budgets from the hierarchy's mean arrival
     - sdc check passes
   * - core skew
     - at most 100 ps
     - 31.0 ps (sign-off)
     - 63.1 ps slow, 47.4 ps fast over 28,755 flops
       (``scripts/clock_skew.tcl``)
     - 62.7 ps slow, 47.2 ps fast over 28,758 flops
   * - shift phases
     - each within 150 ps of its offset
     - \-
     - within 129.7 ps (phase 0, slow) over every flop, read flat
     - within 126.0 ps (phase 0, slow) over every flop, read flat
   * - ``scan_en`` window
     - changes between phase 3 and the next phase 0
     - \-
     - first 901.1 ps after phase 3's edge (slow), 1601.4 ps (fast);
       ``make scan-en-window`` on p9 and t8
     - first 893.2 ps after phase 3's edge (slow), 1590.7 ps (fast)
   * - static IR drop at the load, functional
     - 0.6% partition, 1.8% top
     - 0.296% VDD, 0.293% VSS
     - 0.945% VDD, 1.005% VSS
     - 1.005% (worst rail)
   * - static IR drop at 1.25 times the shift load
     - 0.6% partition, 1.8% top
     - 0.154% VDD and VSS
     - 0.392% VDD, 0.493% VSS
     - 0.408% VDD, 0.519% VSS
   * - power, workload window
     - \-
     - 27.5 mW, of it 20.2 mW in the four SRAMs
     - 136.1 mW, of it 100 mW in the 20 SRAMs (each partition 27.5 mW)
     - 136.1 mW
   * - hold buffers
     - under 10% of cell area
     - 7.41%, every one RVT
     - 5.65%, every one RVT
     - 5.60%, every one RVT
   * - SLVT share
     - at most 35% of cells
     - 4.87%
     - 4.41%
     - 4.39%
   * - partition utilization
     - 54%
     - 54.65% routed
     - \-
     - \-
   * - outline
     - 2.4:1, south long; goals 16,800 and 103,500 um2
     - 91.908 x 182.52 um, 16,775 um2
     - 498.312 x 207.63 um, 103,465 um2
     - as t8
   * - channels between partitions
     - at most 12 um
     - \-
     - about 8 um
     - as t8
   * - SRAM clock-pin slew
     - 60 ps, as register clock pins
     - 17.6 to 33.9 ps (fast to slow)
     - \-
     - \-
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 28 and 18
     - 28 and 20
     - 28 and 19
   * - throughput, round trip
     - at least 1.995 per cycle, at most 15 cycles
     - 2.000, 13 cycles (workload run)
     - same bench
     - same bench

Flat timing, skew, shift IR and the threshold shares come from the release
runs' ``make -j 3 checks`` on the routed p9 and t8 layouts (37.8 minutes)
and ``make -j 3 eco-checks`` on p9 and e1, a target that exists at the
``release-1.1`` tag only. The e1 figures come from the 1.1 release run
("Release run" record, section "Release 1.1 run"). The partition's
fast-corner setup figures come from sign-off command 1.6d, which reads them
124.7 ps lower than the earlier version did on the same layout ("Release
run" record, section "What it showed"). The SRAM figures rest on the
abstract fakeram model and are estimates.

Surviving mutants
-----------------

Six mutants survive the sign-off command in release 1.0: four at the
partition (p9: 28 of 30 caught, 18 of 20 in control) and two at the top
(t8: 28 of 30, 20 of 20 in control). Both levels stay above the 85% and
70% bars. No bench run reaches two of the survivors, and the other four
change no output. The mutants check alone, rerun at both levels with the
slow-core fabric reset case in the bench, gave the same counts and
survivors.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run and mutant
     - change
     - why it survives
   * - p9 #2
     - bit 39 of the flow counter's count inverted where a maintenance write
       keeps it (``rtl/ure_part_counter.sv``)
     - no bench run reaches it
   * - p9 #24
     - entry 11 keeps its rating-group link to slot 10 through every commit
     - changes no output, proved
   * - p9 #109, control
     - entry 9 keeps every rating-group link through all commits
     - changes no output, proved
   * - p9 #95, control
     - the oldest entry's known flag drops the slots below slot 9
     - changes no output, proved
   * - t8 #9
     - an inverted bit of the fold's saturation constant (bit 27 of
       partition 1's rating-group saturation value)
     - no bench run reaches it
   * - t8 #29
     - entry 6 of partition 3 keeps every rating-group link through all
       commits
     - changes no output, proved

The mutant numbers are those of the release run's draw ("Release run" record,
section "What it showed"). Release 1.2 changes neither the RTL nor the
bench, and its mutants check gave
28 of 30 and 18 of 20 in control at the partition (p12), with #2, #24,
#95 and #109 surviving as in p9, and 28 of 30 and 19 of 20 in control at
the top (t10), with #10, #30 and #104 surviving as in e1. The draws are
those of 1.0 and 1.1, since the sources and benches are the same.

Mutants that no bench run reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make unit`` covers the fold near saturation, but neither of these two
mutants is caught by a bench run.

The flow counter's mutant inverts bit 39 where a threshold write keeps the
counts (``rtl/ure_part_counter.sv`` line 71). It needs no large count,
because it would flip that bit in any flow entry written that way. No flow
entry is ever written that way. The partition takes a threshold write at
the session level only (``mnt_op`` in "Purslane-URE interface", section
"Partition ports"). The AHB-Lite slave answers a write to word 2 or 3 of a
flow or rating-group entry with ERROR. The maintenance controller takes the
operation and the level together when it accepts a request and holds both
until the partition is done. A clear of a flow entry takes the other input
of that multiplexer. The sign-off command cannot prove the mutant harmless
because the partition's maintenance inputs are free at its own level. A
simulation probe that reported every load of the threshold input into a
flow counter reported none in the thirteen runs of ``tests/run_bench.sh``.

The top's mutant (bit 27 of partition 1's rating-group saturation value)
shows only when a byte count of stream 1 saturates. Only descriptors raise
a count, since a clear zeroes it, a threshold write keeps it and a core
reset zeroes every count. From zero, the first sum to carry out of 48 bits
comes with descriptor 4,295,032,834 at 65,535 bytes each. A stream takes
one descriptor every two cycles, so that run needs 8.6 x 10^9 cycles (8.1 s
at 1.06 GHz). The sign-off command's bench runs of the top simulated 12 to
30 µs of time per second, so the run would take three to seven days,
against 40 seconds for all twelve runs. The saturation run of
``tests/run_bench.sh``, whose SRAM model preloads counts near the top,
fails on this mutant placed by hand in partition 1 alone. Stream 1's
rating group 250 then reads 281,474,842,492,927 bytes, 2^27 short of all
ones, both in the run's own count check and in the reference-model
comparison, and the other twelve runs pass. The run also fails on the same
constant inverted in every counter (``tests/cases/counter_saturation.patch``,
a fault of the partition's sign-off configuration).

Mutants that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No bench run can catch the other four survivors, because they change no
output. ``make window-proof`` proves each one equivalent to the original
design (``tests/formal/``). The patches are in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 26 10

   * - run and mutant
     - change
     - patch
     - proof
   * - p9 #24
     - entry 11 keeps its rating-group link to slot 10 through every commit
       (``rtl/ure_part_window.sv``)
     - ``window_group_link_held.patch``
     - PASS, 13 s
   * - p9 #109, control
     - entry 9 keeps every rating-group link through all commits
     - ``window_group_links_kept_9.patch``
     - PASS, 17 s
   * - t8 #29
     - entry 6 of partition 3 keeps every rating-group link through all
       commits
     - ``window_group_links_kept_6.patch``
     - PASS, 23 s
   * - p9 #95, control
     - the oldest entry's known flag drops the slots below slot 9
       (``rtl/ure_part_commit.sv``)
     - ``commit_head_known_slot9.patch``
     - PASS, 10 s

A link that is not cleared points at a slot whose next occupant commits
after the linked entry. Its only effect is a snoop into a free entry, and
the counter read one edge after the entry's next write overwrites that base
before the entry can be committed. The known flag is cut only where more
than one commit select bit is set, and the select is one-hot from reset on.
The sign-off command still counts all four as survivors, because its own
proof takes any inputs and gives up after about a minute.

The proof is a miter of the original and the mutated intake, window,
commit and rating-group counter, with the session gate, the other counter
levels and the slice responses as free inputs. Every register that the
patch does not name is shared by the two copies, and its next state is
asserted equal in both. The miter's invariants bound the named registers.
While the linked entry is live, a stale link may point only at a slot
younger than it. The entry's base may differ only while it is free or its
counter read is due, and a differing head is never committed. Each proof
is a 2-induction with z3 and stops at 20 minutes, and an induction that
fails or times out fails the target.

The proof assumes the following, and it does not cover other conditions:

* Reset comes at the first edge, and every assertion is judged from that
  edge on. A start from zeros is covered. From a power-up commit select
  with several bits set, the mutated known flag (#95) can fire a commit in
  the reset cycle that the original does not, and registers without a
  reset then hold different values until their next write.
* Descriptors come only at even edges, as the descriptor path in the
  "Purslane-URE interface", section "Partition ports", gives. This assumption
  is needed. With descriptors at any edge, a search on the held link of
  entry 11 finds the count written back by the rating-group counter
  changed at cycle 27, after descriptors at odd edges. Under any inputs,
  as the sign-off command's proof takes them, that mutant is therefore not
  equivalent.
* ``scan_en`` is low, which is also how the sign-off command judges a clock
  gate's test pin.

The times in the table are from one ``make window-proof`` on this machine
beside other runs. ``make window-proof-bad-input`` searches 40 cycles from
reset on two faults, with the same 20-minute limit, and expects a
counterexample for each. Both fail as they must:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - fault
     - where the search fails
     - time
   * - a link from entry 11 to slot 10 that is cleared at every commit
       (``window_group_link_cleared.patch``)
     - cycle 26, on the stale-link invariant
     - 322 s
   * - a known flag of slot 0 that is ignored
       (``commit_head_known_dropped.patch``)
     - cycle 5, on the next state of the commit select, the head slot, the
       verdict, the committed flag and entry 0's live flag
     - 42 s

Two more probes were run by hand and are not targets. With the invariants
taken out, the search finds the cleared link in the rating-group counter's
write entry at cycle 29, which is the count written back. Without its list
of registers that may differ, the held link fails the induction on
``u_window.g_entry[11].older_group``, so the mutation is present in the
miter.

No bench run was added or changed for these survivors. The mutants check
on this tree (``signoff run signoff/ure_partition.toml --only mutants --out
build/so_part_mut``, 594 s) drew the same 50 mutants as p9 and gave the
same figures, 28 of 30 and 18 of 20, with the same four survivors. One
mutant that p9 caught by a failing run was caught by a hung run instead.
The top's check was not run again for the proofs, since they changed
neither its bench nor its RTL.

Release 1.1's mutants check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of the 1.1 configuration in its release run (e1) caught
28 of 30 and 19 of 20 in control. Two survivors are those of 1.0 at the
top: the saturation constant of a rating-group counter (#10), and a
rating-group link of the window (#30), which ``make window-proof`` proves
equivalent as t8's #29.

Survivor #104 acknowledges a flush while the maintenance controller is
busy. That changes no output at the ports, because the slave requests only
with busy seen low and waits for the operation either way. The interface
document states that the core acknowledges the flush only while idle, and
since release 1.3 the bench asserts it in every run (flush acknowledge high
only with the controller idle and not busy). With the mutant applied by
hand to the 1.3 sources, reset_split fails on that assertion alone ("flush
acknowledge high with the maintenance controller busy 1 in state 1"), and
it passes without the mutant, so #104 is killed by a test. The kill reads
a register inside the maintenance controller, and no test measures the
flush's latency at the ports. The message model fails without that term
(``acknowledge_idle``).

Release 1.3's mutants check (the ECO's release run) draws from the 1.3
sources, and caught 27 of 30 and 19 of 20 in control. #10 and #29 match
t8's survivors (a saturation constant and a window link). #104 is the
flush acknowledge without its idle term, killed by the project's bench
only. #9 is the flush acknowledge without its request-low term, which no
bench run catches and which stays a survivor. The message model's fault
run ``acknowledge_request`` shows that term to matter.

An earlier run, before the bench checked ``ahb_hreadyout`` at edges N+1 to
N+3 after each release, also left #24 alive (the reset synchronizer's first
flop no longer cleared). That check now catches it.

Known misses and weak points
----------------------------

Fabric reset of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's settle wait held a new request back only while the core
clock period stayed below about 1.5 fabric periods, and the read after a
one-edge fabric reset could end OKAY with 0 at any core period. Release
1.1 closes both (record "Fabric reset ECO (run e1)"). On the released RTL the
1.1 bench's fabric_reset run fails (``make eco-bench-release``), and the
faults ``tests/cases/slave_settle.patch`` and
``tests/cases/slave_settle_wait.patch`` of the 1.0 configuration stay as
they were. The 1.1 configuration plants a slave that is settled as soon as
its reset ends (``tests/cases/eco_settle_at_once.patch``), which the
fabric_reset run's sweep catches at the slow core periods.

AHB-Lite slave and its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 holds ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the
fall of ``fabric_rst_n``, from registers that the pin sets and clears at
once, and the slave runs from the second edge after the release (R27, R29
and R31 to R34 of "Purslane-URE design review"). The bench's protocol check
runs in every run that drives the AHB-Lite port, and the planted fault
``tests/cases/ahb_ready_low_in_reset.patch`` fails it. The three flops with
an asynchronous set or clear sit behind scan multiplexers, shift through
their chains and capture their functional inputs (``make scan-capture``),
so the tester no longer pulses ``fabric_rst_n`` before the first pattern.

The reset split across one fabric edge (R28) is simulated. reset_split
resets groups of the slave's registers one edge before the rest,
across every third cycle of a read, a clear and a threshold write at core
periods of 0.943 and 10 ns. On
the 1.2 sources and on the first 1.3 sources, 3 of its 992 trials failed
when ``settled`` took the reset an edge before the flush (R34, also found
by the message model). On the 1.3 sources all 992 pass. The split is a
bench model of the effect, not a simulation of the netlist with delays.
A pulse of the pin between two edges (R31) is tested at the ports in every
cycle of a read, a clear, a threshold write and an ERROR response
(reset_edges, 94 cases).

The sign-off command's bench may not reach inside the design, so the
checks that do live in ``tests/ure_tb_probes.sv``, which only the project's
bench compiles (``make ready-bench``, with ``URE_PROBES`` defined): the
flush acknowledge held to an idle controller, the watch of every operation
that the core takes, and the forcing of reset_split. The sign-off command's
runs of the bench and its mutants check therefore see neither, so #104
still counts as a survivor there, and the take counts of reset_edges
(none at N+1, exactly one at N+2) are checked only in the project's bench.
The sign-off command runs reset_edges inside the fabric_reset run, because
its configuration allows 12 runs.

``fabric_rst_n`` must be the reset of the AHB-Lite master and interconnect.
A master that the pin does not reset is outside the stated use: a transfer
it starts at an edge up to N+1 ends OKAY without its operation, and one it
has open when the pin falls ends OKAY at the next edge (R26, R33). AMBA 5
AHB asks HREADYOUT high and OKAY of a slave in reset, so these cases cannot
end otherwise, and they stay listed.

Three checks of the 1.3 bench were not seen to fail on a bad input: the
first wait state after an address phase at N+2, the staged bits cleared by
a reset, and the rule that an address phase taken in reset ends OKAY at the
next edge (this last one was seen to fail only through its master-fault
part). The split sweep steps by three cycles at 10 ns and uses two core
periods.

Counter write register
~~~~~~~~~~~~~~~~~~~~~~

The case write_register fails on a counter that skips its write register
(``tests/cases/counter_write_register.patch``, a fault of the partition's
sign-off configuration).

Hold buffers on the scan shift links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1, 5,556 of the partition's 5,862 hold buffers (p9) and 1,204
of the top's 2,221 (e1) sat on scan shift links, one delay cell between
neighbouring scan flops. Release 1.2 orders each chain by clock leaf after
the clock tree and keeps no blanket hold margin ("Area and power recovery"
record). The partition's link cells fell to 405 (93%) and its functional
ones stayed at 297. The top's fell to 297, which is 75% and short of the
80% goal: nine links enter the AHB-Lite slave's field registers, whose
gated branch is clocked about 50 ps after the slave's other leaves, from an
earlier leaf, and the shift-mode hold sessions add link cells where chains
meet the test-phase clock muxes. The top's functional hold cells rose from
893 to 1,106, most of them on the AHB-Lite write data into those field
registers, which the 1.1 layout reached through about 20 repair buffers.

Scan enable, capture and patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` is held constant in every test-mode constraint set, so sign-off
times no path from it. ``make scan-en-window``, added after the 1.0
release, times it flat. On the layouts of release 1.4 (p13 and t12) the
change must come within 731.8 ps after phase 3's edge at the registers
(slow corner, 1499.1 ps at the fast corner; 1002.8 and 1697.1 ps on p12
and t10 of release 1.2), not anywhere in the 2.5 ns before phase 0,
because the phase 0 registers at the end of the longest scan enable tree
are the last to meet setup. The
scan protocol in "Purslane-URE shift and capture" now states that narrower
window (section "Timed ``scan_en`` window").

Capture with a changing ``scan_en`` was not simulated. Capture was
simulated for the three flops behind scan multiplexers only, with four
patterns on the routed netlist of run t12 and no delays. No test pattern was
generated by ATPG or run ("Purslane-URE shift and capture", section "What
was not run").

CI time
~~~~~~~

CI passed its 21 steps on a clean clone of commit 1828d22 with its own
build folder in 44.5 minutes, beside the top's release run of sign-off on
the same machine, against an aim of 20. The function lanes took most of
it: each builds the top's bench, one C++ file that takes the compiler
about 18 minutes under that load. CI was not timed on an idle machine for
release 1.4, and misses its aim in the run that was made.

Hand-off read-back of release 1.0
---------------------------------

``make handoff-check`` reads the top's LEF and Liberty back in a timing
harness with its budgets, and each GDS in the layout viewer's reader.
``make handoff-check-bad-input`` shows both failing on a cut Liberty view
and a GDS without the partition cell. In the release run of 1.0, on the
layouts of runs p9 and t8 (1.6 minutes):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - read back
     - result
   * - top LEF and Liberty
     - 498.312 x 207.630 um, 579 signal pins in both; 490 port registers
       linked in the harness
   * - slow view, worst setup and hold
     - desc +85.3 and +52.8 ps, verdict +65.3 and +26.9 ps, AHB-Lite +117.6
       and +162.7 ps
   * - typical view
     - desc +238.5 and +32.4 ps, verdict +212.5 and +17.0 ps, AHB-Lite +368.9
       and +124.0 ps
   * - fast view
     - desc +320.8 and +19.8 ps, verdict +294.4 and +9.0 ps, AHB-Lite +512.7
       and +101.0 ps
   * - top GDS
     - top cell ``ure_top``, 265 cells, 47 layer and datatype pairs, 4
       ``ure_partition`` and 4 ``fakeram_256x128`` references, (0, -0.023) to
       (498.312, 207.653) um against the die's 498.312 x 207.630 um
   * - partition GDS
     - top cell ``ure_partition``, 226 cells, 37 layer and datatype pairs,
       (0, -0.023) to (91.908, 182.520) um

The layouts reach 23 nm past the die because the row rails are centred on
its edge, and the SRAM cells are empty because the kit has no layout for
them. The harness counts each budget from the clock's mean insertion delay
with its own register drive and load, so its slack differs from the top's
own timing by some tens of picoseconds. The three SPEF files are equal,
since the kit has one set of extraction rules. In the 1.1 release run,
``make handoff handoff-check`` read every view back and found the 579
signal pins of 1.0 in the ECO top's LEF (1.9 minutes).
