Partition outline and die
=========================

With WINDOW 12 the partition needs about 8,600 um2 of rows at 54%. The first
outline kept the SRAM row at its minimum width of 80.03 um (four 16.72 um
macros and two 6.56 um pin channels), so the rows went below the SRAM band
and the partition grew to 80.03 x 193.86 um (run p3). The top takes its die
height from the partition and the 25 um strip, and its width from the 2.4:1
aspect, so the die became 525.5 x 219.0 um with a 126 um spine in the bank
column and 6% utilization in the top's rows.

The die is smallest when the partition width w solves

.. math::

   4 w + 98 = 2.4 \left(86 + \frac{8600}{w} + 25\right)

where 98 um is the west column, four channels and a bank column of two
SRAMs and a narrow spine, and 86 um is the SRAM band. That gives w of about
92 um. The SRAMs take 67 um, so the two pin channels were widened from 6.56
to 12.5 um, which also gives the roughly 540 SRAM nets more room to leave the
pin edges (run p4).

============ ===================== ===================== =================
run          partition (um)        die (um)              bank column spine
============ ===================== ===================== =================
p3 and t2'   80.03 x 193.86        525.53 x 218.97       126.5 um
p4 and t2    91.91 x 179.82        491.83 x 204.93       45.3 um
============ ===================== ===================== =================

The die is 13% smaller. The partition's placed WNS went from +95.4 to
+113.1 ps, and its measured utilization stays 50.8% at placement, below the
54% target because the rows are sized for the clock tree and repair still to
come. The channels hold no rows, since rows under 14 um beside a macro get
no tap.

The planning estimate was a 433 x 181 um die with an 80 x 156 um partition.
Its own figure of 3,350 um2 of cells needs 77.5 um of rows below the 86 um
SRAM band, so 156 um could not hold it. The measured partition holds 4,380 um2 of
cells with taps at placement.
