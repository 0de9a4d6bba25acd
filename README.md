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

![Placed top](runs/ure_top_placed.png)

The placed top (run t3): the four partitions as abstracts, the bank column
with its spine, the south strip and the west column.

Status
------

**Not signed off.** The RTL of both levels, the testbench, the protocol
models, the constraints by mode and the flow through placement are in.
Clock tree synthesis, routing, GDS and the whole sign-off run are not done
yet, so every layout figure below is a placement estimate. Open items stand
in `signoff/pending`. RTL is not frozen.

Targets and measured results
----------------------------

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.943 ns, uncertainty 28 ps setup, 8 ps hold | partition WNS +113.1 ps, top WNS -7.8 ps, placed | p4, t3 |
| fabric clock | 2.0 ns, asynchronous | top WNS +523.3 ps, placed | t3 |
| test clock and shift phases | 2.5 ns, four 10 ns phases 2.5 ns apart | constrained, not yet timed on a tree | |
| port budgets | 380 ps links, 1.0 ns AHB-Lite, 5 ns scan | in the SDC; early sign-off passes both levels | t3 |
| sustained throughput | at least 1.995 descriptors per cycle | 2.000 | bench, workload |
| verdict round trip, uncontended | at most 15 cycles | 13 | bench, workload |
| core skew across the hierarchy | at most 100 ps | not yet measured | |
| shift phase against its offset | within 150 ps | not yet measured | |
| hold buffers | under 10% of cell area, every mode | not yet measured | |
| SLVT share | at most 35% of cells | partition 6.3%, top 5.4% | p4, t3 |
| outline | 2.4:1, south long | 491.8 x 204.9 um, 2.400:1 | t3 |
| partition utilization | 54% | 50.8% at placement | p4 |
| channels between partitions | at most 12 um | 7.97 to 8.03 um | t3 |
| routing layers | partition M6, top M7, power M8 and M9 | set in the flow, not routed yet | |
| static IR drop | at most 3% per rail at 1.25 times the load | not yet measured | |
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
