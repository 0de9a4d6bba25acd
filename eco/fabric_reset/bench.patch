--- a/tests/ure_tb.sv
+++ b/tests/ure_tb.sv
@@ -85,7 +85,24 @@
   logic ahb_hreadyout;
   logic ahb_hresp;
 
-  assign ahb_hready = ahb_hreadyout;
+  // Bus HREADY
+  // The bench ties ahb_hready to ahb_hreadyout unless other_ready is set.
+  // Then the interconnect takes HREADY and the response from this slave only
+  // in a data phase that selects it, and from another slave with no wait
+  // states in every other cycle, as a default slave would.
+  bit other_ready = 0;
+  logic data_phase_selected = 0;
+  logic bus_hresp;
+
+  always @(posedge fabric_clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n)
+      data_phase_selected <= 1'b0;
+    else if (ahb_hready)
+      data_phase_selected <= ahb_hsel;
+  end
+
+  assign ahb_hready = other_ready && !data_phase_selected ? 1'b1 : ahb_hreadyout;
+  assign bus_hresp = other_ready && !data_phase_selected ? 1'b0 : ahb_hresp;
 
   ure_top dut (
     .core_clk        (core_clk),
@@ -200,6 +217,7 @@
   bit cut_done = 0;
   longint background_read_count = 0;
   bit early_address = 0;
+  bit address_at_release = 0;
   longint core_edge_ps = 0;
 
   // Build objects from plain variables because Verilator passes 0 for a call result given to new
@@ -216,9 +234,19 @@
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
@@ -421,9 +449,21 @@
         ahb_data_phase.aborted = 1;
         ahb_data_phase = null;
       end
-      ahb_hsel <= 1'b0;
-      ahb_htrans <= TRANS_IDLE;
-      ahb_hwrite <= 1'b0;
+      if (address_at_release && ahb_queue.size() > 0) begin
+        // Drive the address at the reset's last edge, as a master released
+        // before the slave would, so that the edge after the release takes it.
+        address_at_release = 0;
+        ahb_address_phase = ahb_queue.pop_front();
+        ahb_hsel <= ahb_address_phase.select;
+        ahb_htrans <= ahb_address_phase.trans;
+        ahb_haddr <= ahb_address_phase.address;
+        ahb_hwrite <= ahb_address_phase.write;
+        ahb_hsize <= ahb_address_phase.size;
+      end else begin
+        ahb_hsel <= 1'b0;
+        ahb_htrans <= TRANS_IDLE;
+        ahb_hwrite <= 1'b0;
+      end
     end else begin
       if (fabric_reset_edges > 0)
         $display("INFO fabric reset of %0d edges, ahb_hreadyout low from edge %0d", fabric_reset_edges, ready_fall_edge);
@@ -432,15 +472,15 @@
 
       // end the data phase
       if (ahb_data_phase != null) begin
-        if (ahb_hreadyout) begin
+        if (ahb_hready) begin
           ahb_data_phase.done = 1;
-          ahb_data_phase.response = ahb_hresp;
+          ahb_data_phase.response = bus_hresp;
           ahb_data_phase.rdata = ahb_hrdata;
           ahb_data_phase.end_ps = time_ps;
           ahb_data_phase.end_cycle = core_cycle;
-          if (ahb_data_phase.trans != TRANS_NONSEQ && (ahb_data_phase.wait_cycles > 0 || ahb_hresp))
+          if (ahb_data_phase.trans != TRANS_NONSEQ && (ahb_data_phase.wait_cycles > 0 || bus_hresp))
             fail($sformatf("AHB IDLE or BUSY at 0x%h got a wait state or ERROR", ahb_data_phase.address));
-          if (ahb_hresp && !(last_hresp && !last_hreadyout))
+          if (bus_hresp && !(last_hresp && !last_hreadyout))
             fail($sformatf("AHB ERROR at 0x%h without its first cycle (hresp high, hreadyout low)", ahb_data_phase.address));
           ahb_data_phase = null;
         end else begin
@@ -462,7 +502,7 @@
       end
 
       // move the address phase on
-      if (ahb_hreadyout) begin
+      if (ahb_hready) begin
         if (ahb_address_phase != null) begin
           ahb_data_phase = ahb_address_phase;
           ahb_data_phase.start_ps = time_ps;
@@ -470,6 +510,7 @@
           ahb_address_phase = null;
         end
         if (ahb_queue.size() > 0) begin
+          early_address = 0;
           ahb_address_phase = ahb_queue.pop_front();
           ahb_hsel <= ahb_address_phase.select;
           ahb_htrans <= ahb_address_phase.trans;
@@ -482,7 +523,7 @@
           ahb_hwrite <= 1'b0;
         end
         ahb_hwdata <= ahb_data_phase != null ? ahb_data_phase.wdata : 32'h0;
-      end else if (early_address && ahb_queue.size() > 0) begin
+      end else if (early_address && ahb_address_phase == null && ahb_queue.size() > 0) begin
         // Drive one address while ready is low, which AHB-Lite allows after
         // IDLE, so the slave can take it at its first ready edge.
         early_address = 0;
@@ -508,6 +549,67 @@
     end
   end
 
+  // Fabric reset release timing
+  // Edges are counted from edge N, the last edge of fabric_clk before the
+  // pin rises. A rise at an edge races the synchronizer and is not timed.
+  int release_edges = 0;
+  bit release_timed = 0;
+  bit fabric_fall_seen = 0;
+  longint release_edge_ps = 0;
+  bit release_taken [1:3];
+
+  always @(posedge fabric_rst_n) begin
+    longint rise_ps;
+    rise_ps = now_ps();
+    release_edge_ps = rise_ps - (rise_ps + 1000) % 2000;
+    release_timed = rise_ps != release_edge_ps;
+    release_edges = 0;
+    release_taken = '{default: 0};
+  end
+
+  always @(negedge fabric_rst_n) begin
+    release_timed = 0;
+    fabric_fall_seen = 1;
+    #0.05;
+    if (!fabric_rst_n && ahb_hreadyout !== 1'b0)
+      fail("ahb_hreadyout high 50 ps after fabric_rst_n fell");
+  end
+
+  // Count the edges after the release and note an address phase to this slave taken at edges N+1 to N+3
+  always @(posedge fabric_clk) begin
+    if (fabric_rst_n && release_edges < 8) begin
+      release_edges++;
+      if (release_edges <= 3 && ahb_hready && ahb_hsel && ahb_htrans[1])
+        release_taken[release_edges] = 1;
+    end
+  end
+
+  always @(negedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      if ((fabric_fall_seen || fabric_reset_edges > 0) && ahb_hreadyout !== 1'b0)
+        fail($sformatf("ahb_hreadyout high with fabric_rst_n low, %0d edges into the reset", fabric_reset_edges));
+      if (fabric_reset_edges > 0 && ahb_hresp !== 1'b0)
+        fail($sformatf("ahb_hresp high with fabric_rst_n low, %0d edges into the reset", fabric_reset_edges));
+    end else if (release_timed) begin
+      if (release_edges == 1 || release_edges == 2) begin
+        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
+          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after edge N+%0d of a fabric reset release, expected both low",
+                         ahb_hreadyout, ahb_hresp, release_edges));
+      end else if (release_edges == 3 && (release_taken[1] || release_taken[2])) begin
+        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
+          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after edge N+3 with an address phase taken in reset, expected the first ERROR cycle",
+                         ahb_hreadyout, ahb_hresp));
+      end else if (release_edges == 4 && (release_taken[1] || release_taken[2])) begin
+        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
+          fail($sformatf("ahb_hreadyout %b, ahb_hresp %b after edge N+4 with an address phase taken in reset, expected the second ERROR cycle",
+                         ahb_hreadyout, ahb_hresp));
+      end else if (release_edges == 3 && !release_taken[3]) begin
+        if (ahb_hreadyout !== 1'b1)
+          fail("ahb_hreadyout low after edge N+3 of a fabric reset release with no transfer waiting");
+      end
+    end
+  end
+
   // Test phase 0 at the pin
   longint phase_rise_ps = 0;
   longint phase_fall_ps = 0;
@@ -2441,7 +2543,8 @@
       read_all(LEVEL_SESSION, 0, 5);
     end
     case_fabric_settle();
-    case_fabric_settle_slow_core();
+    case_fabric_settle_sweep();
+    case_handshake_reset();
     case_request_data();
     read_back(20);
     finish_checks();
@@ -2522,14 +2625,13 @@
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
@@ -2537,14 +2639,7 @@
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
@@ -2562,6 +2657,7 @@
         int waited;
 
         // issue the read at the fabric edge that puts the first core edge after the handover in this step's fifth of a core cycle
+        // Shift the core phase after every few misses, because at an integer ratio of the periods the phase never moves.
         period_ps = longint'(core_period * 1000.0);
         waited = 0;
         do begin
@@ -2570,7 +2666,11 @@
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
@@ -2586,6 +2686,7 @@
             fabric_reset_at(first.start_ps + 500 + 1000 * fall, 1);
             early_address = 1;
             ahb_run(second);
+            early_address = 0;
           end
           begin
             wait_until_ps(handover_ps);
@@ -2607,25 +2708,616 @@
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
     wait_core(8);
   endtask
 
+  // Address phase taken while the slave is in reset
+  // Another slave drives HREADY around the release, so a transfer to this
+  // slave can be taken at edge N+1 or N+2, while the slave is still in
+  // reset. Such a transfer ends with ERROR at edge N+5 and does nothing. One
+  // taken at N+3 ends with its own result or ERROR, and one taken at N+4 or
+  // later is served as usual.
+  localparam int RESET_ADDRESS_ENTRY = 76;
+
+  task automatic reset_address_trial(int taken, int kind, inout logic [127:0] value);
+    AhbTransfer target;
+    logic [127:0] current;
+    logic [127:0] cleared;
+    longint taken_edge;
+    longint end_edge;
+    bit okay;
+    string label;
+
+    if (kind == OPERATION_CLEAR)
+      target = make_transfer(entry_address(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 0), 1'b1, 3'd2, random32());
+    else
+      target = make_transfer(entry_address(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 0), 1'b0, 3'd2, 32'h0);
+    label = $sformatf("core period %0.3f ns, %s taken at edge N+%0d of a fabric reset release", core_period, operation_name(kind), taken);
+
+    // two-edge reset with the other slave driving HREADY, the master driving from the last edge
+    wait_fabric(1);
+    #0.3;
+    other_ready = 1;
+    fabric_rst_n = 0;
+    for (int i = 1; i < taken; i++) begin
+      AhbTransfer other;
+      other = make_transfer(entry_address(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 0), 1'(i % 2), 3'd2, random32());
+      other.select = 0;
+      ahb_queue.push_back(other);
+    end
+    ahb_queue.push_back(target);
+    @(posedge fabric_clk);
+    #0.1;
+    address_at_release = 1;
+    @(posedge fabric_clk);
+    #0.5;
+    fabric_rst_n = 1;
+    address_at_release = 0;
+    snapshot_id = SNAPSHOT_UNKNOWN;
+    while (!target.done && !target.aborted && !finished)
+      @(posedge fabric_clk);
+    #0.3;
+    other_ready = 0;
+
+    // ERROR at N+5 from N+1 and N+2, the usual result from N+4
+    taken_edge = (target.start_ps - release_edge_ps) / 2000;
+    end_edge = (target.end_ps - release_edge_ps) / 2000;
+    $display("INFO reset_address, %s: ended %s at edge N+%0d", label,
+             !target.done ? "cut" : (target.response ? "ERROR" : "OKAY"), end_edge);
+    if (!target.done || taken_edge != taken)
+      fail($sformatf("bench: %s, the transfer was taken at edge N+%0d", label, taken_edge));
+    cleared = {value[127:80], 80'h0};
+    if (taken <= 2) begin
+      if (!target.response)
+        fail($sformatf("%s: it ended OKAY, expected ERROR", label));
+      else if (end_edge != 5)
+        fail($sformatf("%s: its ERROR ended at edge N+%0d, expected N+5", label, end_edge));
+    end else if (taken >= 4 && target.response) begin
+      fail($sformatf("%s: it ended with ERROR", label));
+    end
+    if (kind == OPERATION_READ && !target.response && target.rdata != value[31:0])
+      fail($sformatf("%s: the read ended OKAY with 0x%h, expected 0x%h", label, target.rdata, value[31:0]));
+
+    // a clear acts only when it ends OKAY
+    if (kind == OPERATION_CLEAR && !target.response) begin
+      AhbEvent clear_event;
+      clear_event = make_event(EVENT_CLEAR, target.start_ps, target.end_ps, label);
+      clear_event.drains = 1;
+      model.add_event(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, clear_event);
+    end
+    wait_core(20);
+    read_entry(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 15, 1, okay, current);
+    if (okay && kind == OPERATION_CLEAR && target.response && current != value)
+      fail($sformatf("%s: the clear ended with ERROR and left 0x%h, expected 0x%h", label, current, value));
+    if (okay && kind == OPERATION_CLEAR && !target.response && current != cleared)
+      fail($sformatf("%s: the clear ended OKAY and left 0x%h, expected 0x%h", label, current, cleared));
+    if (okay && kind == OPERATION_READ && current != value)
+      fail($sformatf("%s: the entry read 0x%h after it, expected 0x%h", label, current, value));
+    if (okay && current != value) begin
+      send_void(1, RESET_ADDRESS_ENTRY, RESET_ADDRESS_ENTRY, RESET_ADDRESS_ENTRY, (RESET_ADDRESS_ENTRY << 2) | 1, random_range(300, 900));
+      drain(4000);
+      read_entry(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 15, 1, okay, current);
+    end
+    value = current;
+  endtask
+
+  task automatic case_reset_address_phase();
+    logic [127:0] value;
+    bit okay;
+    int takes [5];
+    takes = '{1, 2, 3, 4, 5};
+    phase($sformatf("address phases taken around a fabric reset release, HREADY from another slave, core period %0.3f ns", core_period));
+    send_void(1, RESET_ADDRESS_ENTRY, RESET_ADDRESS_ENTRY, RESET_ADDRESS_ENTRY, (RESET_ADDRESS_ENTRY << 2) | 1, 700);
+    drain(4000);
+    read_entry(LEVEL_SESSION, 1, RESET_ADDRESS_ENTRY, 15, 1, okay, value);
+    foreach (takes[i])
+      for (int kind = OPERATION_READ; kind <= OPERATION_CLEAR; kind++)
+        reset_address_trial(takes[i], kind, value);
+  endtask
+
+  // handshake_reset counterexample of the message model
+  // Three two-edge fabric resets, the second and third placed a gap after the
+  // release before them. A read of X waits across the second and is driven
+  // again after it, and a read or a clear of Y follows the third. The gaps
+  // are swept over the flush handshake, which the bench cannot see.
+  localparam int HANDSHAKE_X = 74;
+  localparam int HANDSHAKE_Y = 75;
+  logic [127:0] handshake_x_value;
+  logic [127:0] handshake_y_value;
+
+  // Release a two-edge fabric reset asserted just after the next edge, with a fresh read of X queued
+  task automatic handshake_reset_with_x(string label, inout AhbTransfer x_read);
+    wait_fabric(1);
+    #0.3;
+    fabric_reset_at(now_ps(), 2);
+    ahb_queue.delete();
+    early_address = 0;
+    if (x_read != null && x_read.done && (x_read.response || x_read.rdata != handshake_x_value[31:0]))
+      sweep_fail($sformatf("%s: a read of X ended %s with 0x%h, expected 0x%h", label,
+                           x_read.response ? "ERROR" : "OKAY", x_read.rdata, handshake_x_value[31:0]));
+  endtask
+
+  task automatic handshake_trial(int first_gap, int second_gap, bit clear_y);
+    AhbTransfer x_read;
+    AhbTransfer y_words[$];
+    AhbTransfer y_clear;
+    AhbEvent item;
+    logic [127:0] value;
+    logic [127:0] counted;
+    bit okay;
+    int length;
+    string label;
+
+    sweep_trials++;
+    label = $sformatf("handshake_reset, core period %0.3f ns, resets %0d and %0d edges after the release before them, %s of Y",
+                      core_period, first_gap, second_gap, clear_y ? "clear" : "read");
+    x_read = null;
+    handshake_reset_with_x(label, x_read);
+
+    // a read of X across the second reset
+    x_read = make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_X, 0), 1'b0, 3'd2, 32'h0);
+    early_address = 1;
+    ahb_queue.push_back(x_read);
+    wait_fabric(first_gap - 1);
+    handshake_reset_with_x(label, x_read);
+    x_read = make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_X, 0), 1'b0, 3'd2, 32'h0);
+    early_address = 1;
+    ahb_queue.push_back(x_read);
+    wait_fabric(second_gap - 1);
+    handshake_reset_with_x(label, x_read);
+
+    // Y from the first edge allowed
+    early_address = 1;
+    if (clear_y) begin
+      y_clear = make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_Y, 0), 1'b1, 3'd2, random32());
+      ahb_single(y_clear);
+    end else begin
+      for (int word = 0; word < 4; word++)
+        y_words.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_Y, word), 1'b0, 3'd2, 32'h0));
+      ahb_run(y_words);
+    end
+    early_address = 0;
+    snapshot_id = SNAPSHOT_UNKNOWN;
+
+    // a read returns Y
+    if (!clear_y) begin
+      foreach (y_words[i]) begin
+        if (!y_words[i].done || y_words[i].response) begin
+          sweep_fail($sformatf("%s: the read of Y got ERROR in word %0d", label, i));
+          return;
+        end
+        value[32 * i +: 32] = y_words[i].rdata;
+      end
+      if (value != handshake_y_value) begin
+        sweep_fail($sformatf("%s: the read of Y returned 0x%h, expected 0x%h", label, value, handshake_y_value));
+        return;
+      end
+      item = make_event(EVENT_READ, y_words[0].start_ps, y_words[0].end_ps, label);
+      item.value = value;
+      item.mask = '1;
+      model.add_event(LEVEL_SESSION, 1, HANDSHAKE_Y, item);
+      return;
+    end
+
+    // a clear acts once, so a descriptor after it is the whole count
+    if (!y_clear.done || y_clear.response) begin
+      sweep_fail($sformatf("%s: the clear of Y got ERROR", label));
+      return;
+    end
+    item = make_event(EVENT_CLEAR, y_clear.start_ps, y_clear.end_ps, label);
+    item.drains = 1;
+    model.add_event(LEVEL_SESSION, 1, HANDSHAKE_Y, item);
+    length = random_range(64, 1500);
+    send_void(1, HANDSHAKE_Y, HANDSHAKE_Y, HANDSHAKE_Y, (HANDSHAKE_Y << 2) | 1, length);
+    drain(4000);
+    wait_core(10);
+    counted = {handshake_y_value[127:80], 32'd1, 48'(length)};
+    read_entry(LEVEL_SESSION, 1, HANDSHAKE_Y, 15, 1, okay, value);
+    if (okay && value != counted)
+      sweep_fail($sformatf("%s: Y read 0x%h after the clear and one descriptor of %0d bytes, expected 0x%h", label, value, length, counted));
+    handshake_y_value = value;
+  endtask
+
+  task automatic case_handshake_reset();
+    real periods [2];
+    real saved_period;
+    logic [127:0] value;
+    bit okay;
+    periods = '{10.0, 20.0};
+    saved_period = core_period;
+    phase("handshake_reset: entries X and Y");
+    for (int i = 0; i < 3; i++)
+      send_void(1, HANDSHAKE_X, HANDSHAKE_X, HANDSHAKE_X, (HANDSHAKE_X << 2) | 1, 60000);
+    send_void(1, HANDSHAKE_Y, HANDSHAKE_Y, HANDSHAKE_Y, (HANDSHAKE_Y << 2) | 1, random_range(300, 900));
+    drain(4000);
+    read_entry(LEVEL_SESSION, 1, HANDSHAKE_X, 15, 1, okay, handshake_x_value);
+    read_entry(LEVEL_SESSION, 1, HANDSHAKE_Y, 15, 1, okay, handshake_y_value);
+    foreach (periods[p]) begin
+      AhbTransfer probe;
+      int settle;
+      int read_cycles;
+      int last_gap;
+      int first_step;
+      int second_step;
+      int wrong_before;
+      int trials;
+      core_period = periods[p];
+      wait_core(8);
+      phase($sformatf("handshake_reset at a core period of %0.3f ns", core_period));
+
+      // time the flush and an undisturbed read
+      probe = make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_X, 0), 1'b0, 3'd2, 32'h0);
+      ahb_single(probe);
+      read_cycles = probe.wait_cycles;
+      probe = null;
+      handshake_reset_with_x("handshake_reset timing", probe);
+      probe = make_transfer(entry_address(LEVEL_SESSION, 1, HANDSHAKE_X, 0), 1'b0, 3'd2, 32'h0);
+      early_address = 1;
+      ahb_single(probe);
+      early_address = 0;
+      if (!probe.done || probe.response || probe.rdata != handshake_x_value[31:0])
+        fail($sformatf("handshake_reset, core period %0.3f ns: the read after a fabric reset did not return X", core_period));
+      settle = int'((probe.end_ps - release_edge_ps) / 2000);
+      last_gap = settle - read_cycles + 2;
+      first_step = core_period > 15.0 ? 3 : 1;
+      second_step = core_period > 15.0 ? 6 : 4;
+      $display("INFO handshake_reset, core period %0.3f ns: a read ends %0d edges after a release, waits %0d cycles without a reset, gaps 2 to %0d in steps of %0d and %0d",
+               core_period, settle, read_cycles, last_gap, first_step, second_step);
+
+      // the second and third resets over the flush handshake, a clear of Y in every other trial
+      wrong_before = sweep_wrong;
+      trials = 0;
+      for (int first_gap = 2; first_gap <= last_gap; first_gap += first_step)
+        for (int second_gap = 2; second_gap <= last_gap; second_gap += second_step) begin
+          handshake_trial(first_gap, second_gap, trials % 2 == 1);
+          trials++;
+        end
+      sweep_report("handshake_reset", trials, wrong_before);
+      read_entry(LEVEL_SESSION, 1, HANDSHAKE_X, 15, 1, okay, value);
+      if (okay && value != handshake_x_value)
+        fail($sformatf("handshake_reset, core period %0.3f ns: X read 0x%h, expected 0x%h", core_period, value, handshake_x_value));
+      case_reset_address_phase();
+    end
+    core_period = saved_period;
+    wait_core(8);
+    case_reset_address_phase();
+  endtask
+
   // request_data counterexample of the message model
   task automatic case_request_data();
     logic [127:0] zero_values [3];
