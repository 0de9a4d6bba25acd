Top back end
============

Run t4 builds the top on the routed partition's views (p5) with ``make
top-final``: clock trees, hold repair in every mode, routing to M7, fill and
a GDS merged with the partitions' GDS. The whole sign-off run,
``signoff run signoff/ure_top.toml``, followed.

Clock trees
-----------

The four core-clock domains leave their muxes in the west column. Each was
built to one latency at the registers, counting each partition's own
insertion delay from its views (283.7 ps slow, 155.4 ps fast), and the
shorter domains were padded.

.. code-block:: text

   domain 0   top registers 2675:  740.5 min  770.7 mean  786.6 max, partition pin 489.5, registers 773.2
   domain 1   partition pin 482.4, registers 766.1
   domain 2   partition pin 483.8, registers 767.5
   domain 3   partition pin 477.7, registers 761.4
   core_clk across the hierarchy: 740.5 to 786.6 ps, skew 46.1 ps (limit 100)

At the fast corner the skew across the hierarchy is 36.6 ps. In capture mode
at the slow corner each shift phase lies within 127.9 ps of its offset
(phase 0, whose fabric-domain registers arrive latest), 107.2 ps (phase 1),
55.6 ps (phase 2) and 2.1 ps (phase 3), against 150 ps.

Hold buffers take 4.54% of the top's cell area after the tree and 6.28%
after routing (2,491 buffers, 178.0 of 2,834.8 um2).

Sign-off
--------

The whole run passed lock, placement, size, grid, design, crossings,
parasitics, electrical, corners, equiv, rtl, macros, coverage, routing,
bench, lvs, gatesim, exceptions, constrained, sdc, power, ir and mutants.
It failed:

.. code-block:: text

   FAIL  structure  1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  slack      setup/func/SS: -0.079572 ns, verdict2_ready to u_verdict_link2.held_count[1]/D;
                    13 of 7130 endpoints miss, by 0.3354 ns in all
   FAIL  clocks     slew/func/TT: 131.91 ps (at most 60), u_ahb_slave.core_threshold[23]/CLK; 17 of 2953 pins over

HTRANS bit 0 is not needed, since NONSEQ and SEQ are served alike, so it is
now listed under ``[[allow]]`` with that reason. The setup miss is the
verdict ready pin of stream 2, which feeds the skid buffer's count in the
same cycle and meets its 380 ps budget only with a short wire. The fix is to
take the count's next state from registered terms only. The slew miss is on
the slave's request registers behind its field clock gate, whose branch the
tree builder left without buffers. Both are open, in ``signoff/pending``.
The run passed drc (on 210 of the die's 1,050 windows, as the command
samples a large die), lvs, grid and ir, with a static drop of 0.55% against
the top's 1.8%. It took 53 minutes. ``levels`` failed in that run only
because the partition's passing run finished during it, and passed on a
rerun of ``--only levels,structure``, which also passed ``structure`` with
the allow entry.

The flow's own final timing gives -79.4 ps at the slow corner with 17
endpoints, close to sign-off's -79.6 ps. The clock latency at the registers
is 770 to 810 ps at the slow corner, so the 5% derates weigh on every core
path, and the verdict-ready registers sit about 57 ps early against their
reference register.

The partition's LEF from its views stretches every obstruction 23 nm below
its outline, which shut in all 1,108 partition pins until
``top_abstract.tcl`` clipped the obstructions to the outline while copying
the views. The views script itself still writes the stretched LEF.
