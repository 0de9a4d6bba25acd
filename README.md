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
clocks: about 133,000 cells with fill excluded and 20 SRAMs.

![Routed top](runs/ure_top_routed.png)

The routed top of release 1.4 (run t12, signal wiring only): the four
partitions as abstracts, the bank column, the south strip with the link
registers and the request queues, and the west column with the AHB-Lite
slave.

Status
------

**Release 1.4** lays out both levels afresh from its own sources (runs p13
and t12, "Slice request credits" record). Each partition starts with 12
slice request credits and the crossbar queues 12 requests per partition, so
a lost grant at a contended bank no longer holds a stream below its
window's rate: two streams on random slices now carry 0.5 descriptors per
cycle each, where release 1.3 gave 0.43 and 0.44. `fabric_rst_n` is timed
as an AHB-Lite input of `fabric_clk`, and the four-state run checks the
delivered sources. The queues need a 30 um south strip, so the die grows
from 95,549 to 100,526 um2, within the 103,500 um2 ceiling; the pins keep
their edges and order. In the release runs at the bars of sign-off 1.6d the partition gave SIGNOFF PASS (30 passed) and the top failed its mutants check alone: 25 of 30 mutants caught (83.3%, against 85%) and 19 of 20 in control, with every other check passed. **The top of release 1.4 is therefore not signed off.**

The earlier releases are rebuilt from their commits (see Building and
testing). Release 1.3 (commit 79340a9) was the slave reset ECO on release
1.2's top; its layout scripts (`flow/eco_ahb_ready.mk`,
`flow/scripts/eco_*.tcl`), configuration
(`signoff/ure_top_eco_ahb_ready.toml`) and views (`views/ure_top_eco`) stay
in the tree but are no longer built, and run at that commit. Release 1.2 is
commit a5dd188, release 1.1 commit 7dd690c and release 1.0 commit e64f3c9,
each signed off at its release bars with sign-off command 1.6d.

Targets and measured results
----------------------------

| target | specification | partition (p13) | top (t12) |
|---|---|---|---|
| core clock, func | 0.943 ns, 28 ps setup and 8 ps hold uncertainty | setup +79.6 ps (SS), +332.4 ps (FF); hold +10.8 ps (SS), +5.0 ps (FF); TNS 0 | setup +27.4 ps (SS), +280.0 ps (FF); hold +10.3 ps (SS), +4.7 ps (FF); TNS 0 |
| shift and capture | four 10 ns phases 2.5 ns apart | setup +1656.6 ps (SS), +1889.3 ps (FF); hold +10.7 ps (SS), +3.7 ps (FF); TNS 0 | setup +1543.3 ps (SS), +1932.1 ps (FF); hold +10.3 ps (SS), +4.7 ps (FF); TNS 0 |
| flat timing of the hierarchy | every mode and corner | \- | func setup +0.3 ps (slow), +266.3 ps (fast), hold +6.5 and +4.6 ps; shift and capture setup +1550.3 ps (slow), +1942.9 ps (fast), hold at least +4.6 ps |
| port budgets | 380 ps links, 1.0 ns AHB-Lite and `fabric_rst_n`, 5 ns scan | sdc check passes | sdc check passes; `fabric_rst_n` recovery +390.5 ps, removal +176.7 ps |
| core skew | at most 100 ps | 18.8 ps at the port registers (sign-off) | 59.4 ps slow, 46.7 ps fast over 30,318 flops (`scripts/clock_skew.tcl`) |
| shift phases | each within 150 ps of its offset | \- | within 90.7 ps (phase 0, slow) over every flop, read flat |
| `scan_en` window | changes between phase 3 and the next phase 0 | \- | first 731.8 ps after phase 3's edge (slow), 1499.1 ps (fast); `make scan-en-window` on p13 and t12 |
| static IR drop at the load, functional | 0.6% partition, 1.8% top | 0.322% VDD, 0.265% VSS | 1.105% VDD, 0.896% VSS |
| static IR drop at 1.25 times the shift load | 0.6% partition, 1.8% top | 0.175% VDD, 0.163% VSS | 0.600% VDD, 0.559% VSS |
| power, workload window | \- | 27.4 mW | 139.2 mW, each partition at 27.4 mW |
| hold buffers | under 10% of cell area | 0.93%, every one RVT | 2.52%, every one RVT |
| SLVT share | at most 35% of cells | 5.91% of 25,040 cells | 2.76% of 32,872 cells |
| partition utilization | 54% | 53.55% routed | \- |
| outline | 2.4:1, south long; 54% rows; goals 16,600 and 100,600 um2 within ceilings of 16,800 and 103,500 um2 | 95.148 x 174.42 um, 16,596 um2 | 491.184 x 204.66 um, 100,526 um2 |
| channels between partitions | at most 12 um | \- | 7.996 to 8.032 um |
| clock-pin slew | 60 ps | at most 30.6 ps (typical, sign-off) | at most 29.8 ps (typical, sign-off) |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%); #2, #7, #24, #95 and #109 survive | 25 of 30 (83.3%, short of 85%), 19 of 20 in control (95%); #8, #9, #11, #12, #26 and #104 survive |
| throughput, round trip | at least 1.995 per cycle, at most 15 cycles | 2.000, 13 cycles (workload run) | 2.000, 13 cycles (workload run); two streams on random slices 0.500 each |

The timing, skew at the port registers, clock slew, IR drop and power come
from each level's sign-off run at the release bars; flat timing, the top's
skew, the shift phases, the `scan_en` window, shift IR and the threshold
shares from the project's checks on the routed layouts; the hold-buffer
shares, the partition's utilization and the channels from the layout flow's
reports and the top's DEF. The SRAM figures rest on the abstract fakeram
model and are estimates. The figures of releases 1.0 to 1.3 are in the
README at their commits and in "Verification results and known misses".

Known misses
------------

"Verification results and known misses" gives each in full, with its runs
and figures, in the sections "Release 1.4", "Surviving mutants" and "Known
misses and weak points".

- The partition's release run leaves #2, #24, #95 and #109 alive, as in 1.2, and #7, which holds a bit of the credit count at 1 in `credits != 0`. With 12 credits the count reaches zero only when no descriptor waits at the gate, so #7 changes no output by that reasoning; no proof of it was run.
- The top's release run caught 25 of its 30 mutants (83.3%, against 85%) and 19 of 20 in control, so the top is not signed off. #8 and #104 take terms out of the flush acknowledge and only the project's probe bench reaches them; #9 is a saturation constant that only the saturation run reaches; #11 and #26 hold `u_part3`'s initialization flag and commit in one condition each; #12 holds a slice bit of a queue's twelfth entry, which the top's bench never fills and the crossbar's own bench does. No test was added for them in this release; the next step is a top-level case that each of them fails.
- Two survivors of 1.0 are reached by no bench run, and four are proved to change no output only under the proof's assumptions.
- `fabric_rst_n` must also reset the AHB-Lite master and interconnect. A transfer from a master that it does not reset ends OKAY without its operation (R26, R33), as AMBA 5 AHB leaves no other answer in reset.
- The reset split of R28 is a bench model that forces registers, run only by the project's bench, not a netlist simulation with delays.
- The write_register case fails on a counter that skips its write register.
- The two-stream check runs one seed over 2,000 cycles and never reaches the lost-grant counts at which a window of 12 falls below 0.5, which only the partition bench at WINDOW 8 shows. The crossbar bench fills its queues in a way the controller never does and models the controller. The slice clear case against contended requests was written for two credits and no longer starts its sweep where it was meant to.
- Flat timing gives the top's `verdict0_ready` input +0.3 ps of setup at the slow corner, where sign-off reads +27.4 ps.
- Sign-off does not time `scan_en`, and the timed window is the first 731.8 ps after phase 3 (p13 and t12, slow).
- Capture was simulated for the slave's three multiplexed flops only, and no test pattern was generated or run.
- CI passed its 21 steps on a clean clone of commit 1828d22 in 44.5 minutes, beside the top's release run, over its aim of 20 minutes. It was not timed on an idle machine.

Hand-off
--------

`make handoff` writes each level's GDS (the top's holds the partition cell,
placed four times), LEF, Liberty at three corners, final netlist, SPEF,
each mode's SDC and the clock insertion delays into `build/handoff/`. The
LEF and Liberty are also committed in `views/`. The top keeps the 579
signal pins and the pin order of release 1.0. `make handoff-check` read the
views of p13 and t12 back:

| read back | result |
|---|---|
| top LEF and Liberty | 491.184 x 204.660 um, 579 signal pins in both, a harness of 491 port registers |
| slow, typical and fast views, worst setup and hold | setup +40.3, +200.4 and +285.8 ps (`verdict0_ready`), hold +31.3, +19.8 and +12.4 ps (`verdict2_data[4]`), slow, typical and fast |
| `fabric_rst_n` in the views | setup +366.4, +544.9 and +647.4 ps, hold +323.7, +230.0 and +178.3 ps against `fabric_clk` |
| top GDS | `ure_top` with 4 `ure_partition` and 4 `fakeram_256x128` references, 287 cells, 47 layer and datatype pairs, within the die, 0 failures |
| partition GDS | `ure_partition`, 242 cells, 37 layer and datatype pairs, within the die, 0 failures |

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
  every level. Releases 1.0 to 1.4 were signed off with version 1.6d.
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

`make signoff` builds release 1.4 to GDS: the partition and the top, from
the sources that `make credits-sources` makes. It runs each level's whole
sign-off at the release bars, the project's checks on the routed hierarchy
(`make checks`, capture included) and the hand-off. One uninterrupted run from a clean clone was not made for release 1.4: the release runs of both levels read the working build ("Slice request credits" record).

The RTL and bench in `rtl/` and `tests/` are those of release 1.0, which
the sign-off lock holds. `make credits-sources` copies them and applies the
patches of release 1.1 (`eco/fabric_reset/`), 1.3 (`eco/ahb_ready/`) and
1.4 (`eco/slice_credits/`) in that order; both levels are synthesized, laid
out and signed off from that copy. `make credits-bench` runs the 1.4 bench,
`make credits-bench-release` shows its two-stream phase failing on the 1.3
sources, and `make credits-unit`, `make crossbar-unit` and `make xprop` run
the partition's credit bench, the crossbar's bench and the four-state run,
each with a bad-input or release-1.3 rule beside it.

A clean clone has no release tags, so rebuild an earlier release from its
commit: in a clean clone with an empty build folder, run `git checkout
e64f3c9` (1.0), `git checkout 7dd690c` (1.1), `git checkout a5dd188` (1.2)
or `git checkout 79340a9` (1.3), and then `make signoff`. The scripts and
configuration of release 1.3's ECO stay in the tree for reading, but only
run at its commit. The limit files have not changed since 1.0, so the lock
check holds every release to the same locked limits.

Other targets: `make checks`, `make handoff handoff-check`, `make bench`,
`make scan-capture`, `make window-proof`, `make scan-en-window`,
`make pin-order`, `make views views-top` and `make model`. `build/` is a
link to a folder outside the checkout, and the tools' own commands and
settings are in `tools/`.
