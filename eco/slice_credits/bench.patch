diff -ruN a/tests/ure_tb.sv b/tests/ure_tb.sv
--- a/tests/ure_tb.sv
+++ b/tests/ure_tb.sv
@@ -1993,10 +1993,94 @@
                   random_range(0, 1023), random_range(0, 1500));
     drain(20000);
     case_slice_write_order();
+    two_streams_random_slices();
     read_back(40);
     finish_checks();
   endtask
 
+  // Two streams at full offer on random slices
+  // Each bank is asked in about one cycle of four, half of what it grants. A
+  // request loses grants only to other requests for its bank, so k is 0 for
+  // about 79% of requests, 1 for 18%, 2 for 3% and over 5 for a few in
+  // 100,000. The rule min(W / (14 + 2k), 0.5) with W = 12 is 0.5 for every k
+  // up to 5, so each stream must carry one descriptor every two cycles. The
+  // bound allows two descriptors fewer, for the window's edges and a rare
+  // sixth lost grant.
+  localparam int TWO_STREAMS_FILL = 100;
+  localparam int TWO_STREAMS_CYCLES = 2000;
+  localparam int TWO_STREAMS_BOUND = TWO_STREAMS_CYCLES / 2 - 2;
+
+  task automatic two_streams_random_slices();
+    Descriptor items[$];
+    longint start_count [2];
+    longint carried [2];
+    longint start_cycle;
+    longint end_cycle;
+    longint round_trip_sum;
+    int round_trip_count;
+    int round_trip_longest;
+    int round_trip_shortest;
+    real rate;
+
+    phase("two streams at full offer, random slices");
+
+    // put back the slice thresholds of the earlier phases, so that no slice is over
+    write_threshold(LEVEL_SLICE, 0, 8, '1);
+    write_threshold(LEVEL_SLICE, 0, 13, '1);
+
+    // queue more than the measured window takes on streams 0 and 1
+    for (int k = 0; k < 2; k++)
+      start_count[k] = accept_count[k];
+    for (int i = 0; i < TWO_STREAMS_CYCLES / 2 + TWO_STREAMS_FILL; i++)
+      for (int k = 0; k < 2; k++)
+        items.push_back(send(k, random_range(0, 511), random_range(0, 255), random_range(0, 255),
+                             random_range(0, 1023), random_range(0, 1500)));
+
+    // measure once both windows have filled
+    wait (accept_count[0] > start_count[0] && accept_count[1] > start_count[1]);
+    wait_core(TWO_STREAMS_FILL);
+    start_cycle = core_cycle;
+    for (int k = 0; k < 2; k++)
+      start_count[k] = accept_count[k];
+    wait_core(TWO_STREAMS_CYCLES);
+    end_cycle = core_cycle;
+    for (int k = 0; k < 2; k++)
+      carried[k] = accept_count[k] - start_count[k];
+    drain(20000);
+
+    // take the round trip of every descriptor accepted in the window
+    round_trip_sum = 0;
+    round_trip_count = 0;
+    round_trip_longest = 0;
+    round_trip_shortest = 1000;
+    foreach (items[i]) begin
+      int round_trip;
+      if (!items[i].answered || items[i].accept_cycle < start_cycle || items[i].accept_cycle >= end_cycle)
+        continue;
+      round_trip = int'(items[i].verdict_cycle - items[i].accept_cycle);
+      round_trip_sum += round_trip;
+      round_trip_count++;
+      if (round_trip > round_trip_longest)
+        round_trip_longest = round_trip;
+      if (round_trip < round_trip_shortest)
+        round_trip_shortest = round_trip;
+    end
+
+    $display("INFO two streams, cycles %0d to %0d, descriptors accepted %0d and %0d, round trip %0d to %0d cycles, mean %0.2f",
+             start_cycle, end_cycle, carried[0], carried[1], round_trip_shortest, round_trip_longest,
+             round_trip_count > 0 ? real'(round_trip_sum) / round_trip_count : 0.0);
+    for (int k = 0; k < 2; k++) begin
+      rate = real'(carried[k]) / TWO_STREAMS_CYCLES;
+      $display("FIGURE two_streams_rate_%0d %0.4f", k, rate);
+      if (carried[k] < TWO_STREAMS_BOUND)
+        fail($sformatf("two streams on random slices: stream %0d carried %0d descriptors in %0d cycles (%0.4f per cycle), expected at least %0d",
+                       k, carried[k], TWO_STREAMS_CYCLES, rate, TWO_STREAMS_BOUND));
+    end
+    $display("FIGURE two_streams_round_trip_cycles %0d", round_trip_longest);
+    if (round_trip_count == 0)
+      fail("two streams on random slices: no verdict for a descriptor accepted in the measured window");
+  endtask
+
   // Slice clear against descriptors that wait in the crossbar and one that the filter drops, also the clear_order counterexample of the message model
   task automatic case_slice_write_order();
     phase("slice clear behind requests waiting at a contended bank");
