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
clocks: about 124,000 cells with fill excluded and 20 SRAMs.

![Routed top](runs/ure_top_eco_routed.png)

The routed top of release 1.3 (run r1, signal wiring only): the four
partitions as abstracts, the bank column, the south strip with the link
registers and the west column with the AHB-Lite slave.

Status
------

**Release 1.3** is the slave reset ECO on release 1.2's routed top (run r1,
"Slave reset ECO" record). `ahb_hreadyout` is high and `ahb_hresp` OKAY
from the fall of `fabric_rst_n`, both straight from registers, and the
slave runs from the second edge after the release, the first at which a
master reset by the same pin can start a transfer. Every flop of the slave
is on a scan chain, three of them behind scan multiplexers, so the tester
no longer pulses `fabric_rst_n`. The ECO added 127 cells (goal 160),
removed 80 (goal 100), resized 3 (goal 10), moved 2 within the slave's
fence (goal 2) and rerouted 351 nets (goal 1,500). The partition, the pins and their order are those of
release 1.2, and timing, skew, IR and the `scan_en` window are as in 1.2.
**Release 1.3 is commit 79340a9**, the first cut d2ff32d with a fault case of the ECO's configuration mended; later commits change only records and documents. In its release run from a clean clone, the partition gave SIGNOFF PASS (29 passed) and the ECO's configuration SIGNOFF PASS (32 passed), both with lock not applicable outside the checkout (`signoff lock` passes), and every project check and the hand-off check passed on the same layouts.

**Release 1.2 is commit a5dd188** (tag `release-1.2`; later commits change
only documents and a comment). It recovers area and changes neither the RTL
nor the testbench. Both levels are laid out afresh, the top from the
sources of release 1.1. Each scan chain is ordered by clock leaf after the
clock tree, hold repair keeps no blanket margin, and the partition's outline
is derived again at 54% utilization. Against 1.1 the partition's scan-link
hold buffers fell from 5,556 to 405 and the top's from 1,204 to 297, the
placed cells of the whole block from 144,661 to 124,348 and the die from
103,465 to 95,549 um2 ("Area and power recovery" record). The pins and
their order are those of 1.0. In the release run the partition's sign-off
gave SIGNOFF PASS (30 passed), the top's SIGNOFF PASS (32 passed), and
every project check and the hand-off check passed.

**Release 1.1 is commit 7dd690c** (tag `release-1.1`), the fabric reset ECO
on release 1.0 (run e1). The AHB-Lite slave settles a fabric reset by a
flush handshake through two new synchronizers instead of by time, asserts
its reset at once from the pin and answers an address phase taken during
the reset with ERROR. The ECO added 197 cells (goal 200), removed 89 (goal
120), moved none, resized 2 and rerouted 874 nets (goal 2,500). `make signoff`
from a clean clone gave SIGNOFF PASS at the release bars for the
partition (30 passed) and the ECO (33 passed), and every project check
passed.

**Release 1.0 is commit e64f3c9** (tag `release-1.0`). Its release run gave
SIGNOFF PASS at the release bars for the partition (30 passed, run p9) and
the top (32 passed, run t8) with sign-off command 1.6d, and every project
check passed.

Targets and measured results
----------------------------

| target | specification | partition (p12) | top (r1, release 1.3) |
|---|---|---|---|
| core clock, func | 0.943 ns, 28 ps setup and 8 ps hold uncertainty | setup +62.9 ps (SS), +190.9 ps (FF); hold +12.6 ps (SS), +3.6 ps (FF); TNS 0 | setup +22.9 ps (SS), +285.1 ps (FF); hold +14.2 ps (SS), +7.9 ps (FF); TNS 0 (sign-off, recording run of r1) |
| shift and capture | four 10 ns phases 2.5 ns apart | setup +1642.6 ps (SS), +1747.9 ps (FF); hold +12.6 ps (SS), +3.6 ps (FF); TNS 0 | setup +1551.3 ps (SS), +1945.6 ps (FF); hold +14.2 ps (SS), +7.9 ps (FF); TNS 0 |
| flat timing of the hierarchy | every mode and corner | \- | func setup +7.6 ps (slow), +274.6 ps (fast), hold +12.3 and +3.6 ps; shift and capture setup +1550.1 ps (slow), +1946.7 ps (fast), hold at least +3.6 ps |
| port budgets | 380 ps links, 1.0 ns AHB-Lite, 5 ns scan | sdc check passes | sdc check passes |
| core skew | at most 100 ps | 33.7 ps (sign-off) | 77.4 ps slow, 48.3 ps fast over 28,758 flops (`scripts/clock_skew.tcl`) |
| shift phases | each within 150 ps of its offset | \- | within 95.5 ps (phase 0, slow) over every flop, read flat |
| `scan_en` window | changes between phase 3 and the next phase 0 | \- | first 1003.0 ps after phase 3's edge (slow), 1697.2 ps (fast); `make scan-en-window` on p12 and r1 |
| static IR drop at the load, functional | 0.6% partition, 1.8% top | 0.227% VDD, 0.231% VSS | 1.085% VDD, 0.924% VSS |
| static IR drop at 1.25 times the shift load | 0.6% partition, 1.8% top | 0.168% VDD, 0.183% VSS | 0.501% VDD, 0.467% VSS |
| power, workload window | \- | 27.4 mW, of it 20.2 mW in the four SRAMs | 135.9 mW, of it 100.9 mW in the 20 SRAMs (each partition 27.4 mW) |
| hold buffers | under 10% of cell area | 1.01%, every one RVT | 4.27%, every one RVT |
| SLVT share | at most 35% of cells | 5.88% | 3.51% |
| partition utilization | 54% | 53.87% routed | \- |
| outline | 2.4:1, south long; 54% rows; goals 16,600 and 95,600 um2 within ceilings of 16,800 and 103,500 um2 | 95.148 x 174.42 um, 16,596 um2 | 478.872 x 199.53 um, 95,549 um2 |
| channels between partitions | at most 12 um | \- | 8.004 um |
| SRAM clock-pin slew | 60 ps, as register clock pins | 17.4 to 33.6 ps (fast to slow) | \- |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 18 of 20 in control (90%); #2, #24, #95 and #109 survive, as in 1.0 | 27 of 30 (90%), 19 of 20 in control (95%) in the ECO's release run; #9, #10, #29 and #104 survive, and the project's bench kills #104 |
| throughput, round trip | at least 1.995 per cycle, at most 15 cycles | 2.000, 13 cycles (workload run) | 2.000, 13 cycles (workload run) |

The partition's figures are of release 1.2, which 1.3 keeps, and the top's
of run r1: its timing from r1's recording run of the sign-off command, and
its IR drop and power from the ECO's release run. Flat timing, the top's skew, the shift
phases, the `scan_en` window, shift IR and the threshold shares come from
the project's checks on the routed layouts. The hold-buffer shares, the
partition's utilization and the channels come from the layout flow's
reports and the top's DEF, and the others from each level's sign-off run.
The SRAM figures rest on the abstract fakeram model and are estimates. The figures of
releases 1.0 and 1.1 are in "Verification results and known misses",
section "Results of releases 1.0 and 1.1".

Known misses
------------

"Verification results and known misses" gives each in full, with its runs
and figures, in the sections "Surviving mutants" and "Known misses and weak
points".

- Six mutants survive the 1.0 sign-off, four at the partition (p9) and two at the top (t8).
- Two of them, p9's flow counter bit and t8's saturation constant, are reached by no bench run.
- Four survivors are proved to change no output only under the proof's assumptions.
- The ECO's mutants check left #9, #10, #29 and #104 of the 1.3 draw alive (27 of 30, 19 of 20). The project's bench kills #104 with an assertion inside the design, which the sign-off command's bench may not hold. No test catches #9, the flush acknowledge without its request-low term, which the message model shows to matter.
- `fabric_rst_n` must also reset the AHB-Lite master and interconnect. A transfer from a master that it does not reset ends OKAY without its operation (R26, R33), as AMBA 5 AHB leaves no other answer in reset.
- The reset split of R28 is a bench model that forces registers, run only by the project's bench, not a netlist simulation with delays.
- The write_register case fails on a counter that skips its write register.
- The top's scan-link hold cells fell by 75% (1,204 to 297), short of the 80% goal, and its functional ones rose from 893 to 1,106.
- Sign-off does not time `scan_en`, and the timed window is the first 1002.8 ps after phase 3 (p12 and t10, slow).
- Capture was simulated for the slave's three multiplexed flops only, and no test pattern was generated or run.
- CI took 19.0 minutes on an otherwise idle machine (clean clone of 79340a9, empty HOME, 16 passed), within its aim of 20. It runs the top's bench and coverage but not the top's mutants: the top's function lane alone takes 19 minutes, and in the ECO's release run the mutants check ended 2,619 s (44 minutes) into the run.

Hand-off
--------

`make handoff` writes each level's GDS (the top's holds the partition cell,
placed four times), LEF, Liberty at three corners, final netlist, SPEF,
each mode's SDC and the clock insertion delays into `build/handoff/`. The
LEF and Liberty are also committed in `views/`. The top keeps the 579
signal pins and the pin order of release 1.0. `make handoff-check` read the
views back in the 1.2 release run (1.7 minutes with `make handoff`):

| read back | result |
|---|---|
| top LEF and Liberty | 478.872 x 199.530 um, 579 signal pins in both, a harness of 490 port registers |
| slow, typical and fast views, worst setup and hold | setup +40.9, +201.7 and +292.8 ps (`verdict0_ready`), hold +41.7, +39.3 and +29.4 ps (`desc3_data[13]`, `verdict3_data[30]`), slow, typical and fast |
| top GDS | `ure_top` with 4 `ure_partition` and 4 `fakeram_256x128` references, 247 cells, 47 layer and datatype pairs, within the die, 0 failures |
| partition GDS | `ure_partition`, 208 cells, 37 layer and datatype pairs, within the die, 0 failures |

Documents
---------

| document | file |
|---|---|
| Purslane-URE specification | `doc/specification.rst` |
| Purslane-URE interface | `doc/interface.rst` |
| Purslane-URE integration guide | `doc/integration.rst` |
| Purslane-URE shift and capture | `doc/shift_mode.rst` |
| Purslane-URE design review | `doc/design_review.rst` |
| Protocol models | `doc/model.rst` |
| Verification results and known misses | `doc/verification.rst` |
| Runs, with a record of each | `runs/README.rst` |

Needed tools
------------

- `signoff`, the sign-off command installed on the machine, which judges
  every level. Releases 1.0 to 1.3 were signed off with version 1.6d.
- The synthesis, layout, simulation and equivalence tools, whose versions
  are in `tools/README.rst`, and OpenROAD-flow-scripts in `$FLOW_HOME` with
  its ASAP7 platform, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
  z3 and KLayout.
- `rumur` (Debian package), for `make model` only.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`:

    make ci

CI does not route the partition. The top is synthesized on the partition
views committed in `views/`, so after you rebuild the partition, run
`make views` and commit the views.

`make signoff` builds release 1.3 to GDS: the partition, release 1.2's top
and the ECO on it. It runs the partition's and the ECO's whole sign-off at
the release bars, the project's checks on the hierarchy with the ECO's top
(`make eco-checks`, capture included) and the hand-off. At commit d2ff32d one uninterrupted
run from a clean clone with an empty build folder took 100.7 minutes and
stopped with exit status 2 after the ECO's sign-off, which failed its
faults check alone (a fault case of 1.1 that no longer applied). After
that case was mended (79340a9), the ECO's whole run in the same clone gave
SIGNOFF PASS in 78 minutes, and the project's checks and the hand-off
passed on the working build, whose layouts equal the clone's. One
uninterrupted `make signoff` of 79340a9 was not run; it needs about 135
minutes here ("Release run" record).

The RTL and bench in `rtl/` and `tests/` are those of release 1.0.
`make eco-sources` makes the sources of release 1.1 by applying the patches
in `eco/fabric_reset/` to a copy of them, and `make ready-sources` makes
those of release 1.3 by applying `eco/ahb_ready/` after them. Release 1.2's
top is synthesized from the 1.1 copy and the ECO from the 1.3 copy.
`make ready-bench` runs the 1.3 bench with its probes, and
`make ready-bench-release` shows its reset runs failing on the 1.2 sources.

A clean clone has no release tags, so rebuild a release from its commit:
in a clean clone with an empty build folder, run `git checkout e64f3c9`
(1.0), `git checkout 7dd690c` (1.1) or `git checkout a5dd188` (1.2), and
then `make signoff`. At HEAD, release 1.2's top is also built by
`make top-build-job`, signed off by `make signoff-release-1.2` and handed
off by `make handoff-release-1.2 handoff-check-release-1.2`. The limit files
have not changed since 1.0, so the lock check holds every release to the
same locked limits.

Other targets: `make checks`, `make handoff handoff-check`, `make bench`,
`make eco-bench`, `make scan-capture`, `make window-proof`, `make scan-en-window`,
`make pin-order`, `make views views-top` and `make model`. `build/` is a
link to a folder outside the checkout, and the tools' own commands and
settings are in `tools/`.
