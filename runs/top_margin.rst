Top margin and flat timing
==========================

Run t5 met setup at sign-off by 1.24 ps, and the flat timing of the whole
hierarchy missed it by 9.3 ps at four stream-0 descriptor inputs. Both came
from hold padding on the link inputs.

Cause
-----

The worst flat path of t5 ran from ``desc0_data[1]`` into
``u_descriptor_link0.partition_data[1]``. Of its 410 ps inside the block at
the slow corner, 400 ps were hold cells, three of them LVT buffers that
setup repair had made of hold buffers:

.. code-block:: text

   0.3800    1.1841 v input external delay
   0.0305    1.2188 v hold11372/Y (BUFx4_ASAP7_75t_L)
   0.0305    1.2493 v hold11373/Y (BUFx4_ASAP7_75t_L)
   0.0300    1.2793 v hold11374/Y (BUFx4_ASAP7_75t_L)
   0.0366    1.3159 v input77/Y (HB1xp67_ASAP7_75t_R)
   0.0825    1.3984 v hold4892/Y (HB3xp67_ASAP7_75t_R)
   0.1109    1.5093 v hold4893/Y (HB4xp67_ASAP7_75t_R)
   0.0850    1.5944 v hold11801/Y (HB3xp67_ASAP7_75t_R)
   0.0091    slack (MET)

On the routed t5 layout the same input kept 71.9 ps of hold slack at the fast
corner in shift and capture, so most of that padding was not needed. Hold
repair before routing had sized it for clock arrivals that the routed tree
does not have. The ECO on the routed top took padding out only where a path
missed its 5 ps setup target, so every other padded path kept whatever was
left. Read flat, the input budgets count from the mean arrival over every
register of the hierarchy, which was 16.6 ps later than the mean over the
top's own registers, and the four inputs with the least margin missed.

Fix
---

- The ECO after routing now lists the hold cells of every path under 20 ps
  of setup at the slow corner, and takes out those that the hold of every
  mode and corner can spare (``ECO_SETUP_TARGET`` in ``flow/top.mk``).
- Hold buffers that setup repair resized to a faster flavour are returned to
  RVT of the same footprint before each hold repair
  (``restore_hold_rvt``).
- The specification and the integration guide state that the budgets count
  from the mean arrival over the hierarchy's registers, which
  ``scripts/flat_timing.tcl`` now reports, and the reference stays there.

Results
-------

Run t6 is the top on the partition of p8, t7 the top on p9, and t8 is t7
with the scan-enable fix below. In t7 the ECO found no path under 20 ps at
the slow corner in any of its three rounds, and the link input above
carries four RVT delay cells:

.. code-block:: text

   input77/Y (HB2xp67_ASAP7_75t_R)
   hold6915/Y (HB3xp67_ASAP7_75t_R)
   hold6916/Y (HB3xp67_ASAP7_75t_R)
   hold14770/Y (HB1xp67_ASAP7_75t_R)
   u_descriptor_link0.partition_data[1]$_DFF_P_/D  setup slack 126.5 ps (slow corner, flow)

================================= =============== =============== ===============
figure                            t5              t6              t7
================================= =============== =============== ===============
flow setup WNS, func slow         +4.2 ps         +12.5 ps        +26.6 ps
flow hold WNS, every mode, fast   +5.0 ps         +5.6 ps         +5.1 ps
flat setup WNS, func slow         -9.3 ps         \-              +30.3 ps
flat hold WNS, func slow          +6.7 ps         \-              +17.7 ps
hold buffers after routing        6.89%           5.63%           5.65%
LVT hold buffers                  730             \-              0
core skew, flow report            37.0 / 22.5 ps  74.9 / 50.0 ps  51.5 / 34.8 ps
================================= =============== =============== ===============

The worst setup path of t7, read flat, runs from a partition's slice
request register into ``u_bank2.sram_address[6]``, at +30.3 ps, and the
worst link input is ``verdict1_ready`` at +31.7 ps.

Sign-off of t7 and the scan-enable trees
----------------------------------------

The whole sign-off run of t7 (``signoff run signoff/ure_top.toml --record``)
met setup by 35.2 ps and hold by 5.6 ps, drew 136.1 mW and dropped 0.945% on
VDD and 1.005% on VSS, within 1.8%. It failed three checks:

.. code-block:: text

   SIGNOFF FAIL ure_top (not signed off): 28 passed; failed: crossings, electrical, faults
   fail slew/func/SS: 20 pins over; worst u_ahb_slave.snapshot[110]$_DFF_P_/SE 0.3274 ns (at most 0.32)
   fail unlisted/func: u_ahb_slave.snapshot_tag[7] (fabric_clk) to scan_out[32] (core_clk)
   fail slave_settle: no item of bench:test=fabric_reset went from pass to fail

The slew misses sat on one scan-enable branch of the AHB-Lite slave, a
BUFx2 (``rebuffer671``) driving 28 scan enables. The functional constraints
hold ``scan_en`` at 0, so timing gives that tree no slew, and neither the
flow's repair nor the ECO's search saw it (0.0 ps at the buffer's output in
the flow's session, 325.4 ps with the case analysis lifted). The ECO's
search now lifts the case analysis on ``scan_en`` and ``test_mode`` before
it lists pins over 280 ps, and the apply session upsizes the buffer that
drives each slow pin. In t8 the first round upsized ``rebuffer671`` to a
BUFx6f, the second padded the scan-enable hold that the faster edge took
(-48.0 ps at the slow corner in shift), and the third found nothing left.

The other two failures were in the configuration. Chain 32 now ends on the slave's
snapshot tag, which the crossing entry for the chain ends did not list, and
the top's fault named its bench item without the ``run/`` that the bench
check gives it.

The flow's figures of t8 equal t7's except hold in shift and capture at the
slow corner (10.3 ps against 10.0 ps).

Sign-off of t8
--------------

``make signoff`` in a clean clone, at the release bars, gave:

.. code-block:: text

   SIGNOFF PASS ure_partition: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ure_top: 32 passed; not applicable: frozen, antenna
   setup/func/SS 0.035189 ns, u_part3/slreq_valid to u_bank3.sram_address[2]$_SDFF_PP0_/D
   hold/func/FF 0.005606 ns, u_bank0.entry[76]$_SDFF_PP0_/QN to u_bank1.entry[116]$_SDFF_PP1_/SI
   ir drop/VDD 0.94514 % (at most 1.8), ir drop/VSS 1.0047 % (at most 1.8)
   power total 136.1 mW on the run test=workload, mode func, corner TT

================================= =============== ===============
figure                            t5              t8
================================= =============== ===============
sign-off setup WNS, func slow     +1.24 ps        +35.2 ps
sign-off hold WNS, fast           +5.41 ps        +5.6 ps
flat setup WNS, func slow         -9.3 ps         +30.3 ps
sign-off power                    88.1 mW         136.1 mW
static IR drop, VDD and VSS       0.73%, 0.63%    0.95%, 1.00%
================================= =============== ===============

The power and drop rose because each SRAM now counts at 5 mW over the
workload's full-rate window, and the drop stays within the top's 1.8%.
