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

**Both levels give SIGNOFF PASS** in whole runs of the sign-off command on
their routed layouts: the partition `ure_partition` (run p6, 28 passed) and
the top `ure_top` with its four partition instances (run t5, 29 passed).
Every mode (func, shift, capture) closes at the slow and the fast corner,
the top's GDS is merged with the partitions' GDS, and DRC and LVS pass at
both levels. The top meets setup by 1.24 ps at the slow corner.

The RTL is frozen at commit 4573c0b ("Steer the verdict skid buffer's count
with the ready pin as a select only"); both whole runs judged that RTL.

One item stays open in `signoff/pending`, from the project's own checks:
flat timing of the whole hierarchy misses setup by 9.3 ps at four
descriptor-link inputs in functional mode at the slow corner. Read flat, the
input budget counts from the register nearest the mean clock arrival over
every register of the hierarchy, clocked at 812.2 ps, where sign-off, which
sees only the top's own registers, counts from one clocked at 795.6 ps;
every other mode and corner passes flat. The other project checks pass on the
routed hierarchy: scan shift through all 48 chains, core skew and phase
offsets, shift-mode IR drop, hold-buffer share, utilization, channels and
chain balance. Figures below name the run that made them; each run's record
is in `runs/`.

Targets and measured results
----------------------------

Partition figures come from its whole sign-off run (p6, on the routed
layout of p5), top figures from the top's flow reports, its whole sign-off
run and the project's checks (t5).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.943 ns, uncertainty 28 ps setup, 8 ps hold | partition setup +74.1 ps, hold +7.6 ps; top setup +1.2 ps, hold +5.4 ps | p6, t5 |
| fabric clock | 2.0 ns, asynchronous | met in both levels' slack checks | p6, t5 |
| test clock and shift phases | 2.5 ns, four 10 ns phases 2.5 ns apart | partition shift setup +1652.5 ps, hold +7.6 ps; top shift setup +1536.4 ps, hold +5.4 ps | p6, t5 |
| port budgets | 380 ps links, 1.0 ns AHB-Lite, 5 ns scan | in the SDC of every mode; sign-off sdc check passes both levels | p6, t5 |
| sustained throughput | at least 1.995 descriptors per cycle | 2.000 | bench, workload |
| verdict round trip, uncontended | at most 15 cycles | 13 | bench, workload |
| core skew across the hierarchy | at most 100 ps | 37.0 ps slow, 22.5 ps fast (flow report); 58.2 ps slow, 38.3 ps fast over every flop of the hierarchy (`scripts/clock_skew.tcl`) | t5 |
| shift phase against its offset | within 150 ps | at most 72.7 ps off (flow report), 88.6 ps (`scripts/clock_skew.tcl`, phase 1, slow corner) | t5 |
| hold buffers | under 10% of cell area | partition 7.33%, top 6.89%, after routing | p5, t5 |
| SLVT share | at most 35% of cells | partition 6.3%, top 5.2% at synthesis | p4, t5 |
| outline | 2.4:1, south long | 491.8 x 204.9 um, 2.400:1 | t5 |
| partition utilization | 54% | 50.8% at placement | p4 |
| channels between partitions | at most 12 um | 7.97 to 8.03 um | t5 |
| routing layers | partition M6, top M7, power M8 and M9 | as specified; routing check passes both levels | p6, t5 |
| static IR drop, functional | 1.8% top, 0.6% partition | partition 0.32%, top 0.73% | p6, t5 |
| static IR drop, shift at 1.25 times the load | 0.6% partition, 1.8% top | partition 0.19%, top 0.51% (`scripts/ir_shift.tcl`, VSS, the worse net) | p5, t5 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 and 18, top 28 and 20 | p6, t5 |
| size | about 113,000 cells, WINDOW 6 to 12 | 4 x 24,073 + 15,385 placed, WINDOW 12 | p4, t3 |

Runs are listed in `runs/README.rst`. The south-edge pin order is
`constraints/ure_top_pin_order.txt`, written by `scripts/pin_order.py` from
the descriptor and verdict field tables; the layout flow places the pins
from it.

Known misses and weak points
----------------------------

- Two mutants survive at both levels. One inverts a bit of the saturation
  constant in the counter's fold (`rtl/ure_part_counter.sv`), which no
  descriptor sequence can reach at the ports; `make unit` covers the fold
  near saturation instead (review finding R12). The other holds the commit
  enable at 0 in one window entry's same-group links
  (`rtl/ure_part_window.sv`, `older_group`). By reasoning, not by a proof
  that ran: a link that is left set points at a slot whose new occupant is
  newer than the entry and commits after it, so the entry never snoops it.
  No test was written for either.
- The top's setup margin is 1.24 ps at sign-off. The ECO that reached it
  took out hold padding that repair before routing had put on the
  verdict-ready paths (`runs/top_closure.rst`).
- The top's functional SDC holds one exception added in the back end, the
  setup of the idle scan inputs into the partitions, with its written
  reason; its support is a trace of the netlist, not a committed check.
- The bench cases fabric_settle and write_register were never seen to fail
  on a faulty copy.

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

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on both levels, the pin order's comparison with its generator,
the four-state reset run, the gate-fold test, the partition through
placement with its own checks and equivalence, the floorplan check on a
deliberately broken DEF, the partition through routing to its timing and
layout views, top synthesis, and the early sign-off of both levels. Other targets:

| target | what it does |
|---|---|
| `make` | both levels through placement, with their checks |
| `make bench` | every testbench run, outside the sign-off command |
| `make xprop` | four-state run of reset and test-mode entry |
| `make unit` | the gate's fold near saturation |
| `make model` | the Murphi models (needs rumur) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, partition first, then the project's checks |
| `make checks` | the project's checks of the routed hierarchy: scan shift, flat timing, skew, shift-mode IR |
| `make pin-order` | the committed pin order against its generator |

`build/` is a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes.
