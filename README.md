Purslane-URE
============

Purslane-URE is the usage rollup engine of one direction of a 5G user-plane
accelerator. It takes four descriptor streams from the packet classifier,
counts bytes and packets for every descriptor at the flow, rating-group,
session and slice levels, forwards a descriptor only when neither its
session nor its slice is over threshold, and returns one verdict per
descriptor in arrival order. It is built in ASAP7 at 1.06 GHz as four
identical partitions (`ure_partition`, one per stream) and a top (`ure_top`)
with four slice banks, a crossbar, an AHB-Lite slave and staggered scan
clocks: about 145,000 cells with fill excluded and 20 SRAMs.

![Routed top](runs/ure_top_eco_routed.png)

The routed top of release 1.1 (run e1, signal wiring only): the four
partitions as abstracts, the bank column with its spine, the south strip
with the link registers and the west column with the AHB-Lite slave, whose
fabric reset the ECO of release 1.1 changed.

Status
------

**Release 1.1 is the fabric reset ECO on release 1.0** (tag `release-1.1`).
In release 1.0 the AHB-Lite slave ended a fabric reset by time, which held
only while the core period stayed under about 1.5 fabric periods. Release
1.1 settles by a flush handshake through two new synchronizers, asserts the
slave's reset at once from the pin and answers an address phase taken
during the reset with ERROR, so that a transfer after a fabric reset ends
with its own result or with ERROR at any ratio of the clock periods. The
change is an ECO on the routed release database: the RTL and bench changes
are patches in `eco/fabric_reset/`, which `make eco-sources` applies to a
copy of the released sources, and `make eco-top-final` copies the new
logic into the released top (run e1, `runs/eco_fabric_reset.rst`). The
partitions, the outline, the pins, the pin order and the clock tree are
those of release 1.0. The released RTL and bench in `rtl/` and `tests/`
are unchanged.

Release 1.1 is commit 7dd690c. From a clean clone with an empty build
folder, `make signoff` built both released levels to GDS, applied the ECO
and gave SIGNOFF PASS at the release bars for the partition (30 passed) and
for the ECO's configuration, `signoff/ure_top_eco_fabric_reset.toml` (33
passed), and `make -j 3 eco-checks` passed every project check on the
hierarchy with the ECO's top. The run stopped once on a fault of the new
`make signoff` itself, which started the released top's floorplan before
its synthesis beside the partition's run; commit 7dd690c mends it, and the
remaining steps ran in the same clone (`runs/release.rst`). The ECO's run
held the layout to the released top (197 cells added against a goal of 200,
89 removed against 120, none moved, 2 resized, 874 nets rerouted against
2,500), proved the final netlist equal to the patched RTL, and caught the
planted slave that settles without the flush. The figures below name their
run.

**Release 1.0 is commit e64f3c9** (tag `release-1.0`) and stays buildable.
Its RTL is that of 1.1 and its scripts are unchanged, so `make top-final`
still rebuilds the released top, `make signoff-release-1.0` runs the
partition's and the 1.0 top's whole sign-off and the project's checks on
the 1.0 hierarchy, and `make handoff-release-1.0` writes its hand-off into
`build/handoff_1.0`. The 1.0 top's configuration (`signoff/ure_top.toml`)
gave SIGNOFF PASS at the release bars on its release run at commit e64f3c9
(`runs/release.rst`), with the same sign-off command, 1.6d, and was not run
again for 1.1.

Open, and listed under known misses below: three flops of the slave have no
scan twin, capture was never simulated and no test patterns were made, the
timed `scan_en` window is the first 900 ps after phase 3 rather than the
protocol's whole 2.5 ns, and CI runs close to its aim of 20 minutes.

Targets and measured results
----------------------------

| target | specification | partition (p9) | top, release 1.0 (t8) | top, release 1.1 (e1) |
|---|---|---|---|---|
| core clock, func | 0.943 ns, 28 ps setup and 8 ps hold uncertainty | setup +76.1 ps (SS), +197.4 ps (FF); hold +9.6 ps (SS), +7.5 ps (FF); TNS 0 | setup +35.2 ps (SS), +283.2 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF); TNS 0 | setup +35.0 ps (SS), +282.9 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF); TNS 0 |
| shift and capture | four 10 ns phases 2.5 ns apart | setup +1662.2 ps (SS), +1754.4 ps (FF); hold +9.6 ps (SS), +7.5 ps (FF); TNS 0 | setup +1528.1 ps (SS), +1918.8 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF); TNS 0 | setup +1527.2 ps (SS), +1918.4 ps (FF); hold +17.2 ps (SS), +5.6 ps (FF); TNS 0 |
| flat timing of the hierarchy | every mode and corner | \- | func setup +30.3 ps (slow), +275.7 ps (fast), hold +17.7 and +5.5 ps; shift and capture setup +1536.7 ps, hold at least +5.5 ps | func setup +29.1 ps (slow), +275.6 ps (fast), hold +17.7 and +5.6 ps; shift and capture setup +1536.3 ps, hold at least +5.6 ps |
| port budgets | 380 ps links, 1.0 ns AHB-Lite, 5 ns scan | sdc check passes | sdc check passes, budgets from the hierarchy's mean arrival | sdc check passes |
| core skew | at most 100 ps | 31.0 ps (sign-off) | 63.1 ps slow, 47.4 ps fast over 28,755 flops (`scripts/clock_skew.tcl`) | 62.7 ps slow, 47.2 ps fast over 28,758 flops |
| shift phases | each within 150 ps of its offset | \- | within 129.7 ps (phase 0, slow) over every flop, read flat | within 126.0 ps (phase 0, slow) over every flop, read flat |
| `scan_en` window | changes between phase 3 and the next phase 0 | \- | first 901.1 ps after phase 3's edge (slow), 1601.4 ps (fast); `make scan-en-window` on p9 and t8 | first 893.2 ps after phase 3's edge (slow), 1590.7 ps (fast) |
| static IR drop at the load, functional | 0.6% partition, 1.8% top | 0.296% VDD, 0.293% VSS | 0.945% VDD, 1.005% VSS | 1.005% (worst rail) |
| static IR drop at 1.25 times the shift load | 0.6% partition, 1.8% top | 0.154% VDD and VSS | 0.392% VDD, 0.493% VSS | 0.408% VDD, 0.519% VSS |
| power, workload window | \- | 27.5 mW, of it 20.2 mW in the four SRAMs | 136.1 mW, of it 100 mW in the 20 SRAMs (each partition 27.5 mW) | 136.1 mW |
| hold buffers | under 10% of cell area | 7.41%, every one RVT | 5.65%, every one RVT | 5.60%, every one RVT |
| SLVT share | at most 35% of cells | 4.87% | 4.41% | 4.39% |
| partition utilization | 54% | 54.65% routed | \- | \- |
| outline | 2.4:1, south long; goals 16,800 and 103,500 um2 | 91.908 x 182.52 um, 16,775 um2 | 498.312 x 207.63 um, 103,465 um2 | as t8 |
| channels between partitions | at most 12 um | \- | about 8 um | as t8 |
| SRAM clock-pin slew | 60 ps, as register clock pins | 17.6 to 33.9 ps (fast to slow) | \- | \- |
| mutants caught | 85% of 30, 70% of 20 in control | 28 and 18 | 28 and 20 | 28 and 19 |
| throughput, round trip | at least 1.995 per cycle, at most 15 cycles | 2.000, 13 cycles (workload run) | same bench | same bench |

Flat timing, skew, shift IR and the threshold shares come from the release
runs' `make -j 3 checks` on the routed p9 and t8 layouts (37.8 minutes) and
`make -j 3 eco-checks` on p9 and e1. The e1 figures come from the 1.1
release run (`runs/release.rst`).
The partition's fast-corner setup figures come from sign-off command 1.6d,
which reads them 124.7 ps lower than the earlier version did on the same
layout (`runs/release.rst`). The SRAM figures rest on the abstract fakeram
model and are estimates.

Known misses and weak points
----------------------------

- Six mutants survive the sign-off command: four at the partition (p9: 28
  of 30 caught, 18 of 20 in control) and two at the top (t8: 28 of 30, 20
  of 20 in control), all above the 85% and 70% bars. No bench run reaches
  two of them: at the partition an inverted bit 39 of the flow counter's
  count where a maintenance write keeps it (`rtl/ure_part_counter.sv`), and
  at the top an inverted bit of the fold's saturation constant. The reasons
  follow after the table below. `make unit` covers the fold near
  saturation. The mutants check alone, rerun at both levels with the
  slow-core fabric reset case in the bench, gave the same counts and
  survivors.

- The other four survivors change no output, so no bench run can catch
  them. `make window-proof` proves each one equivalent to the original
  design (`tests/formal/`):

  | run and mutant | change | patch in `tests/cases/` | proof |
  |---|---|---|---|
  | p9 #24 | entry 11 keeps its rating-group link to slot 10 through every commit (`rtl/ure_part_window.sv`) | `window_group_link_held.patch` | PASS, 13 s |
  | p9 #109, control | entry 9 keeps every rating-group link through all commits | `window_group_links_kept_9.patch` | PASS, 17 s |
  | t8 #29 | entry 6 of partition 3 keeps every rating-group link through all commits | `window_group_links_kept_6.patch` | PASS, 23 s |
  | p9 #95, control | the oldest entry's known flag drops the slots below slot 9 (`rtl/ure_part_commit.sv`) | `commit_head_known_slot9.patch` | PASS, 10 s |

  A link that is not cleared points at a slot whose next occupant commits
  after the linked entry, so its only effect is a snoop into a free entry,
  and the counter read one edge after the entry's next write overwrites
  that base before the entry can be committed. The known flag is cut only
  where more than one commit select bit is set, and the select is one-hot
  from reset on. The sign-off command still counts all four as survivors,
  because its own proof takes any inputs and gives up after about a minute.

  The proof is a miter of the original and the mutated intake, window,
  commit and rating-group counter, with the session gate, the other counter
  levels and the slice responses as free inputs. Every register that the
  patch does not name is shared by the two copies, and its next state is
  asserted equal in both. The miter's invariants bound the named registers.
  While the linked entry is live, a stale link may point only at a slot
  younger than it. The entry's base may differ only while it is free or its
  counter read is due, and a differing head is never committed. Each proof
  is a 2-induction with z3 and stops at 20 minutes, and an induction that
  fails or times out fails the target. The proof assumes the following, so
  it does not cover other conditions:

  - reset at the first edge, with every assertion judged from that edge
    on. A start from zeros is covered. From a power-up commit select with
    several bits set, the mutated known flag (#95) can fire a commit in the
    reset cycle that the original does not, and registers without a reset
    then hold different values until their next write.
  - descriptors only for even edges, as the descriptor path under
    "Partition ports" in the Purslane-URE interface gives. This is needed.
    With descriptors at any edge, a search on the held link of entry 11
    finds the count written back by the rating-group counter changed at
    cycle 27, after descriptors at odd edges. Under any inputs, as the
    sign-off command's proof takes them, that mutant is therefore not
    equivalent.
  - `scan_en` low, which is also how the sign-off command judges a clock
    gate's test pin.

  The times above are from one `make window-proof` on this machine beside
  other runs. `make window-proof-bad-input` searches 40 cycles from reset
  on two faults, with the same 20-minute limit, and expects a
  counterexample for each. Both fail as they must. A link from entry 11 to
  slot 10 that is cleared at every commit
  (`window_group_link_cleared.patch`) fails at cycle 26 on the stale-link
  invariant (322 s). A known flag of slot 0 that is ignored
  (`commit_head_known_dropped.patch`) fails at cycle 5 on the next state of
  the commit select, the head slot, the verdict, the committed flag and
  entry 0's live flag (42 s). Two more probes were run by hand and are
  not targets. With the invariants taken out, the search finds the cleared link
  in the rating-group counter's write entry at cycle 29, which is the count
  written back. Without its list of registers that may differ, the held
  link fails the induction on `u_window.g_entry[11].older_group`, so the
  mutation is present in the miter.

  No bench run was added or changed for these survivors. The mutants check
  on this tree (`signoff run signoff/ure_partition.toml --only mutants
  --out build/so_part_mut`, 594 s) drew the same 50 mutants as p9 and gave
  the same figures, 28 of 30 and 18 of 20, with the same four survivors.
  One mutant that p9 caught by a failing run was caught by a hung run
  instead. The top's check was not run again for the proofs, since they
  changed neither its bench nor its RTL.

- The flow counter's mutant (bit 39 inverted where a threshold write keeps
  the counts, `rtl/ure_part_counter.sv` line 71) needs no large count,
  because it would flip that bit in any flow entry written that way. No
  flow entry is ever written that way. The partition takes a threshold
  write at the session level only (`mnt_op` in "Purslane-URE interface",
  Partition ports), the AHB-Lite slave answers a write to word 2 or 3 of a
  flow or rating-group entry with ERROR, and the maintenance controller
  takes the operation and the level together when it accepts a request and
  holds both until the partition is done. A clear of a flow entry takes the
  other input of that multiplexer. The sign-off command cannot prove the
  mutant harmless because the partition's maintenance inputs are free at
  its own level. A simulation probe that reported every load of the
  threshold input into a flow counter reported none in the thirteen runs of
  `tests/run_bench.sh`.
- The top's mutant (bit 27 of partition 1's rating-group saturation value)
  shows only when a byte count of stream 1 saturates. Only descriptors
  raise a count, since a clear zeroes it, a threshold write keeps it and a
  core reset zeroes every count. From zero, the first sum to carry out of
  48 bits comes with descriptor 4,295,032,834 at 65,535 bytes each, and a
  stream takes one descriptor every two cycles, so it needs 8.6 x 10^9
  cycles (8.1 s at 1.06 GHz). The sign-off command's bench runs of the top
  simulated 12 to 30 µs of time per second, so that run would take three to
  seven days, against 40 seconds for all twelve runs. The saturation run of
  `tests/run_bench.sh`, whose SRAM model preloads counts near the top,
  fails on this mutant placed by hand in partition 1 alone. Stream 1's
  rating group 250 then reads 281,474,842,492,927 bytes, 2^27 short of all
  ones, both in the run's own count check and in the reference-model
  comparison, and the other twelve runs pass. The run also fails on the
  same constant inverted in every counter
  (`tests/cases/counter_saturation.patch`, a fault of the partition's
  sign-off configuration).
- Release 1.0's settle wait held a new request back only while the core
  clock period stayed below about 1.5 fabric periods, and the read after a
  one-edge fabric reset could end OKAY with 0 at any core period. Release
  1.1 closes both (`runs/eco_fabric_reset.rst`). On the released RTL the
  1.1 bench's fabric_reset run fails (`make eco-bench-release`), and the
  faults `tests/cases/slave_settle.patch` and
  `tests/cases/slave_settle_wait.patch` of the 1.0 configuration stay as
  they were. The 1.1 configuration plants a slave that is settled as soon
  as its reset ends (`tests/cases/eco_settle_at_once.patch`), which the
  fabric_reset run's sweep catches at the slow core periods.
- The mutants check of the 1.1 configuration in its release run caught 28
  of 30 and 19 of 20 in control. Two survivors are those of 1.0 at the top
  (the saturation constant of a rating-group counter, #10, and a
  rating-group link of the window, #30, which `make window-proof` proves
  equivalent as t8's #29). An earlier run, before the bench checked
  `ahb_hreadyout` at edges N+1 to N+3 after each release, also left #24,
  the reset synchronizer's first flop no longer cleared, and that check
  now catches it. Survivor #104 acknowledges a flush while the controller
  is busy. That changes no output: busy rises at the take, a core edge
  before such an acknowledge, and busy and the acknowledge reach the slave
  through synchronizers of one depth on one clock, so the slave, which
  requests only with busy seen low, waits for the operation either way.
  This rests on reasoning and was not proved, and the message model, which
  lets busy cross with any delay, fails without that term
  (`acknowledge_idle`).
- Three flops of the AHB-Lite slave have no scan twin in the kit, because
  they are cleared by `fabric_rst_n` at once: the reset synchronizer's two
  flops and the flag of an address phase taken during the reset. They left
  the top's chains, and the tester must hold `fabric_rst_n` high in shift
  and capture and pulse it once before the first pattern
  (`doc/shift_mode.rst`).
- The reset pin falling just before a fabric edge, so that the reset
  reaches some slave registers at that edge and not others (review item
  R28), was not simulated, because a simulation without delays cannot split
  the reset. The design holds by the argument in the review.
- `fabric_rst_n` must be the reset of the AHB-Lite master and interconnect.
  A master that stays out of reset while the pin is low loses the transfer
  it has open, which ends OKAY with 0 (review item R26). The slave also
  holds `ahb_hreadyout` low during its reset, as 1.0 did, which AMBA 5 AHB
  does not allow (R27).
- The case write_register fails on a counter that skips its write register
  (`tests/cases/counter_write_register.patch`, a fault of the partition's
  sign-off configuration).
- About 5,500 of the partition's 5,862 hold buffers sit on scan shift
  links, one delay cell between neighbouring scan flops. No area was
  recovered there (`runs/partition_closure.rst`).
- `scan_en` is held constant in every test-mode constraint set, so
  sign-off times no path from it. `make scan-en-window`, added after the
  release, times it flat on the release build of p9 and t8: the change must
  come within 901.1 ps after phase 3's edge at the registers (slow corner;
  1601.4 ps fast), not anywhere in the 2.5 ns before phase 0, because the
  banks' SRAM enables of phase 0 are the last to meet setup. The scan
  protocol in the documents now states that narrower window. Capture with a
  changing `scan_en` was not simulated (`doc/shift_mode.rst`).
- CI took 22.4 minutes on a clean clone of commit 1c1cce4 with an empty
  HOME (17 passed) beside the ECO's layout runs of 8 threads, and 19.1
  minutes on commit 7c6ac6b beside `make -j 3 eco-checks` (17 passed),
  against an aim of 20. The ECO lane that 1.1 added (the patches applied,
  then the ECO configuration's design and bench checks, 3 threads) took 14
  to 16 minutes of that. CI was not timed on an idle machine.

Hand-off
--------

`make handoff` writes each level's hand-off into `build/handoff/ure_partition`
and `build/handoff/ure_top` from its final database, which for the top is
the ECO's layout of release 1.1 (`make handoff-release-1.0` writes release
1.0's into `build/handoff_1.0`): the GDS (the top's
holds the partition cell, placed four times), the LEF, Liberty at the slow,
typical and fast corners (one corner per session, from the functional
constraints without driving cells), the final netlist, SPEF for each corner,
each mode's SDC and the clock insertion delays. The top's and the
partition's LEF and Liberty are also committed in `views/`, and the top's
sign-off compares them with every new build (`make views views-top` refresh
them); the views of the ECO's top are in `views/ure_top_eco` (`make
views-top-eco`). `make handoff-check` reads the top's LEF and Liberty back in a timing
harness with its budgets, and each GDS in the layout viewer's reader, and
`make handoff-check-bad-input` shows both failing on a cut Liberty view and
a GDS without the partition cell. In the release run of 1.0, on the
layouts of runs p9 and t8 (1.6 minutes):

| read back | result |
|---|---|
| top LEF and Liberty | 498.312 x 207.630 um, 579 signal pins in both; 490 port registers linked in the harness |
| slow view, worst setup and hold | desc +85.3 and +52.8 ps, verdict +65.3 and +26.9 ps, AHB-Lite +117.6 and +162.7 ps |
| typical view | desc +238.5 and +32.4 ps, verdict +212.5 and +17.0 ps, AHB-Lite +368.9 and +124.0 ps |
| fast view | desc +320.8 and +19.8 ps, verdict +294.4 and +9.0 ps, AHB-Lite +512.7 and +101.0 ps |
| top GDS | top cell `ure_top`, 265 cells, 47 layer and datatype pairs, 4 `ure_partition` and 4 `fakeram_256x128` references, (0, -0.023) to (498.312, 207.653) um against the die's 498.312 x 207.630 um |
| partition GDS | top cell `ure_partition`, 226 cells, 37 layer and datatype pairs, (0, -0.023) to (91.908, 182.520) um |

The layouts reach 23 nm past the die because the row rails are centred on
its edge, and the SRAM cells are empty because the kit has no layout for
them. The harness counts each budget from the clock's mean insertion delay
with its own register drive and load, so its slack differs from the top's
own timing by some tens of picoseconds. The three SPEF files are equal,
since the kit has one set of extraction rules.

Documents
---------

| document | contents |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocking, power and budgets |
| `doc/interface.rst` | ports, protocols, registers and the outcome wherever requests meet |
| `doc/integration.rst` | what the block needs from the chip and gives it, the pin order and the flat timing |
| `doc/shift_mode.rst` | scan, shift and capture timing and IR for test and power integration |
| `doc/design_review.rst` | the review's failing cases and what covers each |
| `doc/model.rst` | the Murphi models and what they found |
| `runs/README.rst` | every run that decided something, with its record |
| `tools/README.rst` | the tools, their versions and which runs each step |

Needed tools
------------

- `signoff`, the installed sign-off command, which judges every level
  (`signoff/ure_partition.toml`, `signoff/ure_top.toml`). Release 1.0 was
  signed off with version 1.6d.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
  platform, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with z3 and
  KLayout as installed on this machine.
- `rumur` (Debian package) for `make model` only, which does not run in CI.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`:

    make ci

It runs 17 steps in five lanes side by side, each lane's steps in order with
a fixed number of threads, 15 in all:

| lane | threads | steps |
|---|---|---|
| partition function | 5 | lock, design, bench, coverage and mutants checks of the partition |
| top function | 5 | the same checks of the top |
| partition | 1 | placement, placed checks, equivalence, the scan-input check of the placed netlist, the floorplan check on a broken DEF, early sign-off |
| top | 1 | synthesis on the committed partition views, the scan-input check of the synthesized top, early sign-off, pin order, the four-state reset run, the gate-fold test, the scan-input check on two bad netlists |
| fabric reset ECO | 3 | the patches applied to a copy of the released sources, then the lock, design and bench checks of `signoff/ure_top_eco_fabric_reset.toml` |

CI does not route the partition: the top is synthesized on the partition
views committed in `views/`, and the top's whole sign-off fails where they
differ from a fresh build. After you rebuild the partition, run `make views`
and commit the views.

| target | what it does |
|---|---|
| `make` | both levels through placement, with their checks |
| `make signoff` | both released levels to GDS, the fabric reset ECO on the top, the whole sign-off run of the partition and of the ECO, then `make eco-checks` |
| `make signoff-release-1.0` | release 1.0's own whole sign-off runs and `make checks` |
| `make checks`, `make eco-checks` | the project's checks of the routed hierarchy with the 1.0 top or with the ECO's top |
| `make eco-sources`, `make eco-bench`, `make eco-bench-release` | the patched copy of the sources, the bench on it, and the new bench on the released RTL, which must fail |
| `make eco-top-final`, `make eco-top-picture` | the ECO on the released top to GDS, with its timing and change reports, and its picture |
| `make handoff`, `make handoff-check` | the hand-off views and their read-back |
| `make bench` | every testbench run, outside the sign-off command |
| `make xprop`, `make unit` | the four-state reset run, the gate's fold near saturation |
| `make window-proof`, `make window-proof-bad-input` | the proofs that four surviving mutants change no output, and the search on two faults that must fail (neither runs in CI) |
| `make scan-inputs`, `make scan-phases`, `make vt-share` | the scan-input trace, the stitching check against the phases, the threshold flavours |
| `make scan-en-window`, `make scan-en-window-bad-input` | the timed `scan_en` window between phase 3 and phase 0, part of `make checks` since the release, and its two failing bad inputs |
| `make pin-order`, `make pin-table PIN_TABLE_RUN=RUN` | the pin order against its generator, the integration guide's pin tables |
| `make views`, `make views-top`, `make views-top-eco` | refresh the committed views from a build |
| `make model` | the Murphi models (needs rumur) |

Release 1.1 (commit 7dd690c) was made by `make signoff` in a clean clone
whose build folder started empty, with the layout tool at 8 threads
(`runs/release.rst`):

| step | result | time |
|---|---|---|
| partition synthesis, layout to GDS and views | layout of p9 | 2.3 min |
| partition, `signoff run signoff/ure_partition.toml --release` | SIGNOFF PASS, 30 passed, record within 2% | 42.9 min |
| released top and the ECO to GDS, the ECO's views (`make eco-build`) | layouts of t8 and e1 | 22.5 min |
| ECO, `signoff run signoff/ure_top_eco_fabric_reset.toml --release` | SIGNOFF PASS, 33 passed, record within 2% | 71.5 min |
| `make -j 3 eco-checks` | every check passes | 31.7 min |
| `make handoff handoff-check` | every view built and read back; the ECO top's LEF has the 579 signal pins of 1.0 | 1.9 min |

Release 1.0 (commit e64f3c9) was made by one `make signoff` in a clean
clone whose build folder started empty, on a newly set-up machine with
nothing cached, followed by `make handoff handoff-check`. The layout tool
ran at 8 threads, and CI's landing run went on beside the first 22
minutes (`runs/release.rst`):

| step | result | time |
|---|---|---|
| partition synthesis, layout to GDS and views | every record figure equal to run p9 | 3.2 min |
| partition, `signoff run signoff/ure_partition.toml --release` | SIGNOFF PASS, 30 passed, record within 2% of `runs/signoff.csv` | 43.1 min |
| top synthesis and layout to GDS | every report figure equal to run t8 | 16.0 min |
| top, `signoff run signoff/ure_top.toml --release` | SIGNOFF PASS, 32 passed, record within 2% | 60.8 min |
| `make -j 3 checks` (made by `make signoff`) | every check passes | 37.8 min |
| whole `make signoff` | exit status 0 | 161.1 min |
| `make handoff handoff-check` | every view built and read back | 1.6 min |

The top's record row comes from run t7, whose whole run recorded it before
the scan-enable fix of t8, and t8 met it.

`build/` is a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes. The tools' own commands and
settings are in `tools/`.
