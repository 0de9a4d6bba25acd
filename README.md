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
clocks: about 112,000 placed cells and 20 SRAMs.

![Routed top](runs/ure_top_routed.png)

The routed top (signal wiring only): the four partitions as abstracts, the
bank column with its spine, the south strip with the link registers and the
west column with the AHB-Lite slave.

Status
------

**Not signed off.** The partition `ure_partition` gives SIGNOFF PASS in a
whole run of the sign-off command on its routed layout (run p5). The top is
routed to M7 and its GDS is merged with the partitions', but its whole run
is still open: setup misses by up to 79.6 ps at 13 endpoints behind the
verdict-ready pins in functional mode at the slow corner, and 17 gated
registers of the AHB-Lite slave see 132 ps of clock slew against 60 ps.
Open items stand in `signoff/pending`. RTL is not frozen. The figures below
were measured on the tree as committed with each run's record in `runs/`.

Targets and measured results
----------------------------

Partition figures come from its whole sign-off run (p5), top figures from
the top's flow reports and its whole sign-off run (t4).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.943 ns, uncertainty 28 ps setup, 8 ps hold | partition setup +74.1 ps, hold +7.6 ps; top setup -79.6 ps (verdict2_ready), hold met | p5, t4 |
| fabric clock | 2.0 ns, asynchronous | met in the top's sign-off slack check but for the one core path above | t4 |
| test clock and shift phases | 2.5 ns, four 10 ns phases 2.5 ns apart | partition shift setup +1652.5 ps, hold +7.6 ps; top shift and capture met | p5, t4 |
| port budgets | 380 ps links, 1.0 ns AHB-Lite, 5 ns scan | in the SDC of every mode; sign-off sdc check passes both levels | p5, t4 |
| sustained throughput | at least 1.995 descriptors per cycle | 2.000 | bench, workload |
| verdict round trip, uncontended | at most 15 cycles | 13 | bench, workload |
| core skew across the hierarchy | at most 100 ps | 46.1 ps slow, 36.6 ps fast | t4 |
| shift phase against its offset | within 150 ps | at most 127.9 ps off (phase 0) | t4 |
| hold buffers | under 10% of cell area | partition 7.33%, top 6.28%, after routing | p5, t4 |
| SLVT share | at most 35% of cells | partition 6.3%, top 5.4% at synthesis | p4, t3 |
| outline | 2.4:1, south long | 491.8 x 204.9 um, 2.400:1 | t3 |
| partition utilization | 54% | 50.8% at placement | p4 |
| channels between partitions | at most 12 um | 7.97 to 8.03 um | t3 |
| routing layers | partition M6, top M7, power M8 and M9 | as specified; routing check passes both levels | p5, t4 |
| static IR drop, functional | 1.8% top, 0.6% partition | partition 0.32%, top 0.55% | p5, t4 |
| static IR drop, shift at 1.25 times the load | 0.6% partition, 1.8% top | partition 0.19%; top not yet run | p5 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 and 18, top 28 and 19 | bench |
| size | about 113,000 cells, WINDOW 6 to 12 | 4 x 24,073 + 15,385 placed, WINDOW 12 | p4, t3 |

Runs are listed in `runs/README.rst`.

Documents
---------

- `doc/specification.rst`: the design, its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, protocols, registers and the outcome wherever
  requests meet.
- `doc/integration.rst`: what the block needs from the chip and gives it.
- `doc/design_review.rst`: the review's failing cases and what covers each.
- `doc/model.rst`: the Murphi models and what they found.
- `tools/README.rst`: the tools, their versions and which runs each step.

Needed tools
------------

- `signoff`, the installed sign-off command, which judges every level
  (`signoff/ure_partition.toml`, `signoff/ure_top.toml`).
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
  platform, OpenROAD, Verilator and Yosys as installed on this machine.
- `rumur` (Debian package) for `make model` only, which does not run in CI.

Building and testing
--------------------

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels,
the four-state reset run, the gate-fold test, the partition through
placement with its own checks and equivalence, the floorplan check on a
deliberately broken DEF, top synthesis, and the early sign-off of both
levels. Other targets:

| target | what it does |
|---|---|
| `make` | both levels through placement, with their checks |
| `make bench` | every testbench run, outside the sign-off command |
| `make xprop` | four-state run of reset and test-mode entry |
| `make unit` | the gate's fold near saturation |
| `make model` | the Murphi models (needs rumur) |
| `make signoff` | the whole sign-off run, partition first |

`build/` is a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes.
