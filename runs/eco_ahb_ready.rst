Slave reset ECO (run r1)
========================

Release 1.3 changes the AHB-Lite slave's reset by an ECO on release 1.2's
routed top, run t10 as ``make top-final`` rebuilds it. Run r1 is the layout
that ``make eco-top-final`` makes from it. The partition is that of run p12
and was not touched.

Cause
-----

In release 1.2 ``ahb_hreadyout`` was the AND of the ready register and the
output of the slave's reset synchronizer, which the pin cleared at once. The
port was low from the fall of ``fabric_rst_n`` to edge N+3 after its
release, which AMBA 5 AHB does not allow of a slave in reset, and an
asynchronous clear reached the port through a gate that no timing analysis
covers. The synchronizer's two flops and ``cut_pending`` had asynchronous
clears and were on no scan chain, so the tester pulsed ``fabric_rst_n``
before the first pattern. The new bench fails every run on the 1.2 sources,
first at power-on, on its bus protocol check::

  ERROR cycle 2: AHB protocol: ahb_hreadyout 0, ahb_hresp 0 with fabric_rst_n low, 1 edges into the reset, expected 1 and OKAY

The new runs on both sources, from ``make ready-bench-release`` (1.2) and
``tests/run_bench.sh`` of ``make ready-sources`` (1.3), with the probes:

============== ========================================== ==========================================
run            release 1.2 sources                        release 1.3 sources
============== ========================================== ==========================================
fabric_reset   FAIL, 29,197 errors, 3 entries wrong       pass, 0 errors
reset_edges    FAIL, 110 wrong checks in 94 cases,        pass, 94 cases, 0 wrong
               3 entries wrong
reset_split    FAIL, 3 of 992 trials wrong (R34),         pass, 992 trials, 0 wrong
               7,971 errors
============== ========================================== ==========================================

On 1.2 each run's first error is the protocol check above. reset_edges
also shows phases at N+1 to N+3 taken late or answered with ERROR, IDLE in
reset answered with ``ahb_hreadyout`` low, and a data phase open at the
fall ended at N+3. The other 12 runs pass on 1.3 and fail on 1.2 on the
protocol check alone.

Fix
---

The ready and response registers drive the ports directly and are set and
cleared at once by ``fabric_rst_n | test_mode``. A reset flag
(``reset_hold``), set at once by the same term and taking the pin at every
edge, resets the slave's registers at every edge at which it is set, so the
slave runs from edge N+2, the first at which a master reset by the pin can
start a transfer. The synchronizer and ``cut_pending`` are gone. A drop
phase of the flush handshake is now told by the acknowledge still seen
high (R34). The design review of the change is R31 to R34.

The RTL and bench changes are ``eco/ahb_ready/rtl.patch`` and
``eco/ahb_ready/bench.patch``, applied after the 1.1 patches by
``make ready-sources``. The ECO stage synthesizes the patched copy and
compares every register input and output port of the routed top with it,
by simulating both netlists on 4 x 1024 random patterns. Before the
compare, the synchronizer's second stage is renamed to the flag, since it
sits where the flag must, and the buffer on its output becomes an inverter
of the same size, because the flag holds the reset at the opposite
polarity. Ten cone ends then differ: the state register's three bits, the
flag's data, set and clear, the flush register, the ready and response
registers, and ``ahb_hreadyout``. The stage copies their fan-in cones into
the database, removes the synchronizer's first stage and ``cut_pending``,
sweeps the cells left without loads, and places the new cells on free sites
in the slave's fence.

The kit has no scan flop with an asynchronous set or clear, so each of the
three flops gets a scan multiplexer in front (an AO22 and an inverter of
``scan_en``). The ready and response registers keep their places in their
chains, and the flag is stitched into chain 33, two flops from its scan
input. The flop with an asynchronous set is one site wider than the scan
flop it replaces and reached past the fence's edge at both origins, so the
two registers moved within the fence, to 6 and 13 um from their origins,
with their multiplexers beside them.

The changed nets are routed again in the ECO's own session, and two rounds
of the top's ECO search read every mode at both corners on the extracted
wires. The first round put 13 buffers on nets whose input slew exceeded
the 280 ps target at the slow corner (up to 338 ps, most of them inputs of
the new cones, the rest chain links next to them), and the second found
nothing. No hold or setup endpoint needed a cell.

Goals
-----

The goals were derived from the reviewed change and set in
``signoff/ure_top_eco_ahb_ready.toml`` before the ECO's sign-off run. A first
trial of the apply stage gave 112 cells added and 77 removed.

============ ===== ===================================================================
figure       goal  derivation
============ ===== ===================================================================
added        160   fan-in cones of about ten changed ends (about 90 cells), three
                   multiplexers with their inverters, buffers beside the two new
                   flops, and up to 40 slew or hold cells from the repair rounds
removed      100   the synchronizer's first stage, ``cut_pending``, the gate in front
                   of ``ahb_hreadyout`` and the old cones with their buffers
moved        2     the two registers that become wider flops at the fence's edge;
                   no other cell moves, and none leaves the slave's fence
resized      10    the two retyped registers, the flag's output buffer made an
                   inverter, and a few resizes of the repair rounds
rerouted     1,500 about 210 nets with changed pins and their neighbours, as in
                   release 1.1 (874 rerouted against a goal of 2,500)
============ ===== ===================================================================

Figures of r1, from ``build/ure_top_eco/reports/eco_changes.rpt``:

============ ======== ======
figure       measured goal
============ ======== ======
added        127      160
removed      80       100
moved        2        2
resized      3        10
rerouted     351      1,500
============ ======== ======

Sign-off
--------

In the release run's clone, the ECO's configuration gave SIGNOFF PASS at
the release bars, 32 checks passed, lock and antenna not applicable
(commit 79340a9, 78 minutes, "Release run" record). Its first run, at
d2ff32d, failed the faults check alone, because the settle-at-once case of
release 1.1 no longer applies on top of the 1.3 patch. From the passing run:

::

  PASS  frozen       7 of 7 items passed
  PASS  crossings    12 of 12 items passed
  PASS  faults       2 of 2 items passed, 2083 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=135.86 period_ns=0.943 setup_slack_ns=0.022915 hold_slack_ns=0.007876 ...
  SIGNOFF PASS ure_top_eco_ahb_ready: 32 passed; not applicable: lock, antenna

Its mutants check caught 27 of 30 and 19 of 20 in control (t10: 28 of 30
and 19 of 20). The draw follows the sources, so its numbers differ from
1.2's. #10 (a saturation constant) and #29 (a window link, which
``make window-proof`` proves harmless) survive as t8's #9 and #29 did.
#104 drops the idle term of the flush acknowledge and is killed by the
project's bench, whose assertion inside the design the sign-off command's
bench may not carry. #9 drops the request-low term of the flush
acknowledge (``u_maintenance.request_seen`` stuck at 0) and no bench run
catches it. The message model's fault run ``acknowledge_request`` shows
that the term matters when a cut request is still in the core's
synchronizer, which the bench did not reach. It stays a survivor without a
better test in this release. Setup and hold in
every mode and corner, IR drop (1.085% VDD, 0.924% VSS) and power
(135.86 mW) equal t10's.

Before and after
----------------

Release 1.2's t10 against r1. The flow's timing reads each mode at each
corner in a session of its own. Flat timing, skew, the ``scan_en`` window,
shift IR, the SLVT share and the chains come from ``make eco-checks`` on r1
and from ``make checks`` in the 1.2 release run on t10.

=========================================== ======================= =======================
figure                                      t10                     r1
=========================================== ======================= =======================
func setup, slow / fast (flow)              +3.0 / +283.7 ps        +3.0 / +283.7 ps
func hold, slow / fast (flow)               +12.3 / +6.4 ps         +12.3 / +6.4 ps
shift and capture setup, slow / fast (flow) +1541.0 / +1942.5 ps    +1541.2 / +1942.6 ps
shift and capture hold, slow / fast (flow)  +12.3 / +6.8 ps         +12.3 / +6.8 ps
flat func setup, slow / fast                +7.6 / +274.6 ps        +7.6 / +274.6 ps
flat func hold, slow / fast                 +12.3 / +3.6 ps         +12.3 / +3.6 ps
flat shift setup / hold, slow               +1550.0 / at least 3.6  +1550.1 / +14.5 ps
flat shift setup / hold, fast               \-                      +1946.7 / +6.3 ps
flat capture setup / hold, slow / fast      \-                      +1550.1 / +12.3 ps, +1946.7 / +3.6 ps
AHB-Lite inputs, setup / hold, slow         \-                      +156.0 / +107.5 ps
AHB-Lite outputs, setup / hold, slow        \-                      +406.8 / +155.6 ps
core skew, slow / fast                      77.4 / 48.3 ps          77.4 / 48.3 ps
worst phase offset                          93.3 ps                 95.5 ps (phase 0, slow)
``scan_en`` window after phase 3, slow      1002.8 ps               1003.0 ps
shift IR, top VDD / VSS                     0.501 / 0.467%          0.501 / 0.467%
shift load, top                             24.65 mW                24.71 mW
hold buffers, scan link                     297                     295
hold buffers, scan port                     160                     160
hold buffers, functional                    1,106                   1,108
hold-buffer share                           4.28%                   4.27%
SLVT share, top                             3.52%                   3.51% of 22,339 cells
top chains                                  370, 370, 370, 369 x 5  370, 371, 370, 369 x 5
top flops on chains                         2,955                   2,956
=========================================== ======================= =======================

The worst phase offset rose by 2.2 ps, and the shift load by 0.06 mW, with
the flag's clock pin and its scan link. Neither is near its limit (150 ps).
