--- a/tests/ure_tb.sv
+++ b/tests/ure_tb.sv
@@ -216,9 +216,19 @@
   endfunction
 
   // Clocks
+  // A stretch lengthens one half cycle of the core clock and so moves its
+  // phase against the fabric clock, which an integer ratio of the periods
+  // would otherwise hold fixed.
+  real core_stretch = 0.0;
+
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+    forever begin
+      real half;
+      half = core_period / 2.0 + core_stretch;
+      core_stretch = 0.0;
+      #(half) core_clk = ~core_clk;
+    end
   end
 
   initial forever #1.0 fabric_clk = ~fabric_clk;
@@ -470,6 +480,7 @@
           ahb_address_phase = null;
         end
         if (ahb_queue.size() > 0) begin
+          early_address = 0;
           ahb_address_phase = ahb_queue.pop_front();
           ahb_hsel <= ahb_address_phase.select;
           ahb_htrans <= ahb_address_phase.trans;
@@ -482,7 +493,7 @@
           ahb_hwrite <= 1'b0;
         end
         ahb_hwdata <= ahb_data_phase != null ? ahb_data_phase.wdata : 32'h0;
-      end else if (early_address && ahb_queue.size() > 0) begin
+      end else if (early_address && ahb_address_phase == null && ahb_queue.size() > 0) begin
         // Drive one address while ready is low, which AHB-Lite allows after
         // IDLE, so the slave can take it at its first ready edge.
         early_address = 0;
@@ -2441,7 +2452,7 @@
       read_all(LEVEL_SESSION, 0, 5);
     end
     case_fabric_settle();
-    case_fabric_settle_slow_core();
+    case_fabric_settle_sweep();
     case_request_data();
     read_back(20);
     finish_checks();
@@ -2522,14 +2533,13 @@
   // core takes it up to three of its cycles later, so busy reaches the slave
   // only after it has left reset. The next read's address is driven during
   // the wait, so the slave reaches its request at the fourth edge after the
-  // reset. The read must still return its own entry.
+  // reset. The read must still return its own entry. The case runs at the
+  // core period that the sweep has set.
   task automatic case_fabric_settle_slow_core();
-    real saved_period;
-    real slow_period;
     logic [127:0] first_value;
     logic [127:0] second_value;
     bit okay;
-    phase("one-edge fabric reset as a read is handed to a slow core, then a read of another entry");
+    int wrong_before;
     write_threshold(LEVEL_SESSION, 1, 22, 48'h7777_8888_9999);
     write_threshold(LEVEL_SESSION, 1, 23, 48'hAAAA_BBBB_CCCC);
     send_void(1, 22, 22, 22, (52 << 2) | 1, 300);
@@ -2537,14 +2547,7 @@
     drain(2000);
     read_entry(LEVEL_SESSION, 1, 22, 15, 1, okay, first_value);
     read_entry(LEVEL_SESSION, 1, 23, 15, 1, okay, second_value);
-
-    // slow the core clock
-    slow_period = 2.5;
-    void'($value$plusargs("settle_core_period_ns=%f", slow_period));
-    saved_period = core_period;
-    core_period = slow_period;
-    wait_core(8);
-    $display("INFO core period %0.3f ns for the slow-core cases", core_period);
+    wrong_before = sweep_wrong;
 
     // step the handover edge through every phase of the core clock
     for (int fall = 0; fall < 2; fall++) begin
@@ -2562,6 +2565,7 @@
         int waited;
 
         // issue the read at the fabric edge that puts the first core edge after the handover in this step's fifth of a core cycle
+        // Shift the core phase after every few misses, because at an integer ratio of the periods the phase never moves.
         period_ps = longint'(core_period * 1000.0);
         waited = 0;
         do begin
@@ -2570,7 +2574,11 @@
           handover_ps = now_ps() - 100 + 8000;
           offset_ps = period_ps - (handover_ps - core_edge_ps) % period_ps;
           waited++;
+          if ((offset_ps * 5 / period_ps != step || offset_ps == period_ps) && waited % 4 == 0)
+            shift_core_phase(0.13);
         end while ((offset_ps * 5 / period_ps != step || offset_ps == period_ps) && waited < 200);
+        if (waited >= 200)
+          fail($sformatf("bench: no fabric edge puts the handover in fifth %0d of a %0.3f ns core cycle", step, core_period));
         first = make_transfer(entry_address(LEVEL_SESSION, 1, 22, 0), 1'b0, 3'd2, 32'h0);
         ahb_queue.push_back(first);
         wait_data_phase(first);
@@ -2586,6 +2594,7 @@
             fabric_reset_at(first.start_ps + 500 + 1000 * fall, 1);
             early_address = 1;
             ahb_run(second);
+            early_address = 0;
           end
           begin
             wait_until_ps(handover_ps);
@@ -2607,19 +2616,338 @@
         second_result = "ERROR";
         if (all_okay)
           second_result = seen == second_value ? "right" : "wrong";
-        $display("INFO fabric_settle_slow_core, first core edge %0d ps after the handover: first read %s, second read %s",
-                 catch_ps, first_result, second_result);
+        $display("INFO fabric_settle_slow_core, core period %0.3f ns, first core edge %0d ps after the handover: first read %s, second read %s",
+                 core_period, catch_ps, first_result, second_result);
         if (first.done && !first.response && first.rdata != first_value[31:0])
-          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the cut read ended OKAY with 0x%h, expected 0x%h",
-                         catch_ps, first.rdata, first_value[31:0]));
+          sweep_fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the cut read ended OKAY with 0x%h, expected 0x%h",
+                               catch_ps, first.rdata, first_value[31:0]));
         if (!all_okay)
-          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read got ERROR", catch_ps));
+          sweep_fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read got ERROR", catch_ps));
         else if (seen != second_value)
-          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read returned 0x%h, expected 0x%h",
-                         catch_ps, seen, second_value));
+          sweep_fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read returned 0x%h, expected 0x%h",
+                               catch_ps, seen, second_value));
         snapshot_id = all_okay ? entry_id(LEVEL_SESSION, 1, 23) : SNAPSHOT_UNKNOWN;
       end
     end
+    sweep_report("handover", 10, wrong_before);
+  endtask
+
+  // Sweep state
+  localparam int OPERATION_READ = 0;
+  localparam int OPERATION_CLEAR = 1;
+  localparam int OPERATION_THRESHOLD = 2;
+  localparam int CORE_RESET_NONE = 0;
+  localparam int CORE_RESET_DURING = 1;
+  localparam int CORE_RESET_AFTER = 2;
+  localparam int CORE_RESET_TOGETHER = 3;
+  localparam int SWEEP_CUT = 70;
+  localparam int SWEEP_NEXT = 71;
+  localparam logic [127:0] ENTRY_INITIAL = {48'hffff_ffff_ffff, 32'h0, 48'h0};
+  logic [127:0] sweep_cut_value;
+  logic [127:0] sweep_next_value;
+  int sweep_trials = 0;
+  int sweep_wrong = 0;
+  bit sweep_core_done = 0;
+
+  function automatic string operation_name(int kind);
+    case (kind)
+      OPERATION_READ: return "read";
+      OPERATION_CLEAR: return "clear";
+      default: return "threshold write";
+    endcase
+  endfunction
+
+  // Count a wrong result of the sweep and report it with its core period
+  function automatic void sweep_fail(string message);
+    sweep_wrong++;
+    fail($sformatf("core period %0.3f ns, %s", core_period, message));
+  endfunction
+
+  function automatic void sweep_report(string name, int trials, int wrong_before);
+    $display("INFO sweep core period %0.3f ns, %s: %0d trials, %0d wrong", core_period, name, trials, sweep_wrong - wrong_before);
+  endfunction
+
+  // Shift the core clock's phase by a fraction of its period
+  task automatic shift_core_phase(real fraction);
+    core_stretch = core_period * fraction;
+    repeat (3) @(posedge core_clk);
+  endtask
+
+  // Give the cut entry and the next entry counts that no result of one can match in the other
+  task automatic sweep_prepare();
+    bit okay;
+    send_void(1, SWEEP_CUT, SWEEP_CUT, SWEEP_CUT, (SWEEP_CUT << 2) | 1, random_range(300, 900));
+    for (int i = 0; i < 3; i++)
+      send_void(1, SWEEP_NEXT, SWEEP_NEXT, SWEEP_NEXT, (SWEEP_NEXT << 2) | 1, 60000);
+    drain(4000);
+    read_entry(LEVEL_SESSION, 1, SWEEP_CUT, 15, 1, okay, sweep_cut_value);
+    read_entry(LEVEL_SESSION, 1, SWEEP_NEXT, 15, 1, okay, sweep_next_value);
+    if (sweep_cut_value[31:0] == sweep_next_value[31:0])
+      fail("bench: the cut and next entries hold the same word 0");
+  endtask
+
+  // Build the transfer of one operation on the cut entry, after the staging write of a threshold
+  task automatic sweep_operation(int kind, logic [47:0] threshold, output AhbTransfer operation);
+    if (kind == OPERATION_THRESHOLD) begin
+      AhbTransfer low;
+      low = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 2), 1'b1, 3'd2, {threshold[15:0], 16'(random32())});
+      ahb_single(low);
+      if (!low.done || low.response)
+        fail("threshold staging write got ERROR");
+      operation = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 3), 1'b1, 3'd2, threshold[47:16]);
+    end else if (kind == OPERATION_CLEAR) begin
+      operation = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 0), 1'b1, 3'd2, random32());
+    end else begin
+      operation = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 0), 1'b0, 3'd2, 32'h0);
+    end
+  endtask
+
+  // The cut entry after the operation has been done once
+  function automatic logic [127:0] operation_result(int kind, logic [127:0] previous, logic [47:0] threshold);
+    case (kind)
+      OPERATION_CLEAR: return {previous[127:80], 80'h0};
+      OPERATION_THRESHOLD: return {threshold, previous[79:0]};
+      default: return previous;
+    endcase
+  endfunction
+
+  // Record a clear or threshold write for the model, optional and bounded by the end of the next transfer if the reset cut it
+  function automatic void sweep_record(int kind, AhbTransfer operation, logic [47:0] threshold, longint end_ps);
+    AhbEvent item;
+    if (kind == OPERATION_READ || operation.start_ps == 0 || (operation.done && operation.response))
+      return;
+    if (operation.done) begin
+      item = make_event(kind == OPERATION_CLEAR ? EVENT_CLEAR : EVENT_THRESHOLD, operation.start_ps, operation.end_ps,
+                        $sformatf("%s at cycle %0d", operation_name(kind), operation.start_cycle));
+    end else begin
+      item = make_event(kind == OPERATION_CLEAR ? EVENT_CLEAR : EVENT_THRESHOLD, operation.start_ps, end_ps,
+                        $sformatf("%s at cycle %0d cut by a fabric reset", operation_name(kind), operation.start_cycle));
+      item.optional = 1;
+    end
+    item.threshold = threshold;
+    item.drains = 1;
+    model.add_event(LEVEL_SESSION, 1, SWEEP_CUT, item);
+  endfunction
+
+  // Time one undisturbed operation on the cut entry, in fabric cycles of its data phase
+  task automatic sweep_time(int kind, output int cycles);
+    AhbTransfer operation;
+    logic [47:0] threshold;
+    logic [127:0] value;
+    bit okay;
+    threshold = {16'h0200, 16'(sweep_trials), 16'h3c3c};
+    sweep_operation(kind, threshold, operation);
+    ahb_single(operation);
+    if (!operation.done || operation.response)
+      fail($sformatf("undisturbed %s at a core period of %0.3f ns got ERROR", operation_name(kind), core_period));
+    sweep_record(kind, operation, threshold, operation.end_ps);
+    cycles = operation.wait_cycles;
+    read_entry(LEVEL_SESSION, 1, SWEEP_CUT, 15, 1, okay, value);
+    if (okay && value != operation_result(kind, sweep_cut_value, threshold))
+      fail($sformatf("undisturbed %s at a core period of %0.3f ns left 0x%h, expected 0x%h",
+                     operation_name(kind), core_period, value, operation_result(kind, sweep_cut_value, threshold)));
+    sweep_cut_value = value;
+  endtask
+
+  // One trial
+  // Start an operation on the cut entry, cut it with a fabric reset (and a
+  // second one gap cycles after the first release, which cuts a read of
+  // word 0 of the cut entry), read the next entry from the first cycle after
+  // the release, then check the cut entry. A core reset may fall during,
+  // after or together with the fabric reset, and then the next read may get
+  // ERROR and both entries must come back reinitialized.
+  task automatic sweep_trial(string name, int kind, int cycle, int offset_ps, int edges, int gap, int core_mode, int core_delay);
+    AhbTransfer operation;
+    AhbTransfer between;
+    AhbTransfer next[$];
+    logic [47:0] threshold;
+    logic [127:0] previous;
+    logic [127:0] once;
+    logic [127:0] seen;
+    logic [127:0] value;
+    longint reset_ps;
+    bit okay;
+    bit all_okay;
+    int length;
+    int tries;
+    string label;
+
+    sweep_trials++;
+    threshold = {16'h0100, 16'(sweep_trials), 16'h5a5a ^ 16'(sweep_trials)};
+    previous = sweep_cut_value;
+    once = operation_result(kind, previous, threshold);
+    shift_core_phase(real'((sweep_trials * 61) % 100) / 100.0);
+    sweep_operation(kind, threshold, operation);
+    ahb_queue.push_back(operation);
+    wait_data_phase(operation);
+    reset_ps = operation.start_ps + 2000 * cycle + offset_ps;
+    label = $sformatf("%s trial %0d, %s cut %0d ps into its data phase by a %0d-edge fabric reset", name, sweep_trials,
+                      operation_name(kind), reset_ps - operation.start_ps, edges);
+
+    // resets
+    sweep_core_done = core_mode == CORE_RESET_NONE;
+    if (core_mode == CORE_RESET_DURING || core_mode == CORE_RESET_TOGETHER)
+      fork
+        begin
+          wait_until_ps(reset_ps + (core_mode == CORE_RESET_DURING ? 2300 : 0));
+          core_reset_now(8, 0.1);
+          sweep_core_done = 1;
+        end
+      join_none
+    fabric_reset_at(reset_ps, edges);
+    if (core_mode == CORE_RESET_AFTER)
+      fork
+        begin
+          wait_fabric(core_delay);
+          #0.3;
+          core_reset_now(8, 0.1);
+          sweep_core_done = 1;
+        end
+      join_none
+    if (gap > 0) begin
+      between = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 0), 1'b0, 3'd2, 32'h0);
+      early_address = 1;
+      ahb_queue.push_back(between);
+      wait_fabric(gap);
+      #0.3;
+      fabric_reset_at(now_ps(), 1 + (gap / 2) % 2);
+      early_address = 0;
+      while (!between.done && !between.aborted && !finished)
+        @(posedge fabric_clk);
+      if (between.done && (between.response || (between.rdata != previous[31:0] && between.rdata != once[31:0])))
+        sweep_fail($sformatf("%s: the read between the resets ended %s with 0x%h, expected 0x%h", label,
+                             between.response ? "ERROR" : "OKAY", between.rdata, previous[31:0]));
+    end
+
+    // the next entry from the first cycle after the release
+    for (int word = 0; word < 4; word++)
+      next.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_NEXT, word), 1'b0, 3'd2, 32'h0));
+    early_address = 1;
+    ahb_run(next);
+    early_address = 0;
+    all_okay = 1;
+    foreach (next[i]) begin
+      if (!next[i].done || next[i].response)
+        all_okay = 0;
+      else if (next[i].rdata != sweep_next_value[32 * i +: 32])
+        sweep_fail($sformatf("%s: the next read returned 0x%h in word %0d, expected 0x%h", label,
+                             next[i].rdata, i, sweep_next_value[32 * i +: 32]));
+      seen[32 * i +: 32] = next[i].rdata;
+    end
+    if (!all_okay && core_mode == CORE_RESET_NONE)
+      sweep_fail($sformatf("%s: the next read got ERROR", label));
+    if (operation.done && operation.response && core_mode == CORE_RESET_NONE)
+      sweep_fail($sformatf("%s: the cut transfer ended with ERROR", label));
+    if (operation.done && !operation.response && kind == OPERATION_READ && operation.rdata != previous[31:0])
+      sweep_fail($sformatf("%s: the cut read ended OKAY with 0x%h, expected 0x%h", label, operation.rdata, previous[31:0]));
+    snapshot_id = SNAPSHOT_UNKNOWN;
+
+    // both entries reinitialized after a core reset
+    if (core_mode != CORE_RESET_NONE) begin
+      while (!sweep_core_done && !finished)
+        @(posedge core_clk);
+      wait_initialized();
+      tries = 0;
+      do begin
+        AhbTransfer probe;
+        probe = make_transfer(entry_address(LEVEL_SESSION, 1, SWEEP_CUT, 0), 1'b0, 3'd2, 32'h0);
+        ahb_single(probe);
+        okay = probe.done && !probe.response;
+        tries++;
+      end while (!okay && tries < 20 && !finished);
+      if (!okay)
+        sweep_fail($sformatf("%s: entry reads still get ERROR 20 reads after initialization ended", label));
+      snapshot_id = SNAPSHOT_UNKNOWN;
+      read_entry(LEVEL_SESSION, 1, SWEEP_CUT, 15, 1, okay, value);
+      if (okay && value != ENTRY_INITIAL)
+        sweep_fail($sformatf("%s: the cut entry read 0x%h after the core reset, expected 0x%h", label, value, ENTRY_INITIAL));
+      read_entry(LEVEL_SESSION, 1, SWEEP_NEXT, 15, 1, okay, value);
+      if (okay && value != ENTRY_INITIAL)
+        sweep_fail($sformatf("%s: the next entry read 0x%h after the core reset, expected 0x%h", label, value, ENTRY_INITIAL));
+      sweep_prepare();
+      return;
+    end
+    if (all_okay) begin
+      AhbEvent read_event;
+      read_event = make_event(EVENT_READ, next[0].start_ps, next[0].end_ps, label);
+      read_event.value = seen;
+      read_event.mask = '1;
+      model.add_event(LEVEL_SESSION, 1, SWEEP_NEXT, read_event);
+    end
+    sweep_record(kind, operation, threshold, next[3].end_ps);
+
+    // the cut operation done once or not at all, and done previous the next transfer ended
+    read_entry(LEVEL_SESSION, 1, SWEEP_CUT, 15, 1, okay, value);
+    if (okay && value != previous && value != once)
+      sweep_fail($sformatf("%s: the cut entry read 0x%h, expected 0x%h or 0x%h", label, value, previous, once));
+    if (okay && operation.done && !operation.response && value != once)
+      sweep_fail($sformatf("%s: the cut entry read 0x%h after its operation ended OKAY, expected 0x%h", label, value, once));
+    if (okay && kind != OPERATION_READ) begin
+      logic [127:0] counted;
+      length = random_range(64, 1500);
+      send_void(1, SWEEP_CUT, SWEEP_CUT, SWEEP_CUT, (SWEEP_CUT << 2) | 1, length);
+      drain(4000);
+      counted = value;
+      counted[47:0] = value[47:0] + 48'(length);
+      counted[79:48] = value[79:48] + 1;
+      previous = value;
+      read_entry(LEVEL_SESSION, 1, SWEEP_CUT, 15, 1, okay, value);
+      if (okay && value != counted)
+        sweep_fail($sformatf("%s: the cut entry read 0x%h after one descriptor of %0d bytes, expected 0x%h", label, value, length, counted));
+    end
+    sweep_cut_value = value;
+  endtask
+
+  // Fabric reset cases over the specification's core periods
+  // The fabric clock stays at 2 ns. +settle_core_period_ns picks one period.
+  task automatic case_fabric_settle_sweep();
+    real periods [8];
+    real saved_period;
+    real only_period;
+    bit only;
+    int wrong_before;
+    int trials;
+    int lengths [4];
+    periods = '{0.5, 0.943, 2.0, 2.5, 3.2, 3.5, 4.5, 10.0};
+    lengths = '{1, 2, 3, 24};
+    saved_period = core_period;
+    only = $value$plusargs("settle_core_period_ns=%f", only_period);
+    foreach (periods[p]) begin
+      if (only && (periods[p] - only_period > 0.0005 || only_period - periods[p] > 0.0005))
+        continue;
+      core_period = periods[p];
+      wait_core(8);
+      phase($sformatf("fabric reset sweep at a core period of %0.3f ns", core_period));
+      case_fabric_settle_slow_core();
+      sweep_prepare();
+
+      // every cycle of each operation's data phase, and the cycle after it
+      for (int kind = 0; kind < 3; kind++) begin
+        int cycles;
+        sweep_time(kind, cycles);
+        wrong_before = sweep_wrong;
+        for (int cycle = 0; cycle <= cycles + 1; cycle++)
+          sweep_trial("cycle", kind, cycle, 200 + 500 * ((cycle + kind) % 4), lengths[(cycle + kind) % 4], 0, CORE_RESET_NONE, 0);
+        sweep_report($sformatf("%s cut in each of %0d cycles", operation_name(kind), cycles + 2), cycles + 2, wrong_before);
+      end
+
+      // a second reset cutting the settling of the first
+      wrong_before = sweep_wrong;
+      trials = 0;
+      for (int gap = 1; gap < 8; gap += 2) begin
+        sweep_trial("back-to-back", (gap + p) % 3, gap % 3, 500, 1, gap, CORE_RESET_NONE, 0);
+        trials++;
+      end
+      sweep_report("back-to-back resets", trials, wrong_before);
+
+      // core reset during, just after and together with the fabric reset
+      wrong_before = sweep_wrong;
+      sweep_trial("core reset during", p % 3, 2, 700, 6, 0, CORE_RESET_DURING, 0);
+      sweep_trial("core reset after", (p + 1) % 3, 2, 500, 1 + p % 2, 0, CORE_RESET_AFTER, 1 + p % 6);
+      sweep_trial("core reset together", (p + 2) % 3, 1, 300, 3, 0, CORE_RESET_TOGETHER, 0);
+      sweep_report("core reset with the fabric reset", 3, wrong_before);
+    end
+    $display("INFO sweep of %0d trials, %0d wrong", sweep_trials, sweep_wrong);
 
     // restore the core clock
     core_period = saved_period;
