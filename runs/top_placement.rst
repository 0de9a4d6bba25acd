Top placement
=============

Run t1
------

The first top placement used a placed WINDOW 8 partition as its abstract.
Its core clock missed by 23.8 ps, all on scan outputs in functional mode:

.. code-block:: text

   u_verdict_link3.pin_data[27] -> scan_out[39]    -23.8 ps
   u_part3/scan_out[6]          -> scan_out[30]    -18.1 ps
   u_part3 -> u_bank2.sram_address[6]              +32.1 ps  (worst functional path)

The chains were cut from one west-to-east snake, so the eastern chains ended
430 um from their pins on the west edge, and the SDC gave the idle scan
ports the 380 ps budget of the south links.

The stitching now assigns the snake's flops to the eight chains in turn,
and each chain runs east through every other flop and returns west through the rest,
so both ends of every top chain sit by the west edge.

Run t2
------

The next run, with the widened WINDOW 12 partition, moved the miss to the
fabric clock:

.. code-block:: text

   u_ahb_slave.hrdata[2] -> ahb_hrdata[2]     -807.2 ps   (QN slew 403 ps, 518 ps in one buffer)
   u_part3/scan_out      -> scan_out[28]       -14.2 ps

The placer had put the slave's read-data registers next to the partitions
and banks whose data they take, far from their pins on the west edge.

The slave's registers are now fenced into the 12 um west column, where the
floorplan places them. The partitions' chains end at their own south pins,
up to 450 um from the west edge. The scan pins are idle in functional mode,
so their functional budget is now 100 ps outside. The tester uses them only
in shift and capture, with the locked 5 ns.

Run t3
------

Run t3 missed the core clock by 7.8 ps:

.. code-block:: text

   setup core_clk    WNS  -7.8 ps   TNS -7.8 ps
   setup fabric_clk  WNS +523.3 ps  TNS  0.0 ps

   u_bank1.entry[81] -> u_bank1.lookup_forward_over    -7.8 ps

The last miss is the bank's 48-bit compare of the forwarded count against
the threshold, which synthesis built as a chain of 22 AND-OR gates. It is
within the 5% that the trial netlist may miss by, and is left to the repair
after the clock tree. The early sign-off of this placed DEF passes lock,
placement, exceptions, constrained and sdc. 30 slew misses of placement
remain for repair after the tree. Utilization of the top's own rows is
10.5%, because the strip and the west column are sized by pins and wiring,
not by cells.
