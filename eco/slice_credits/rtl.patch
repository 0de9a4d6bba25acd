diff --git a/rtl/ure_part_slice_link.sv b/rtl/ure_part_slice_link.sv
index 2234c0e..bd59e09 100644
--- a/rtl/ure_part_slice_link.sv
+++ b/rtl/ure_part_slice_link.sv
@@ -29,7 +29,11 @@ module ure_part_slice_link (
   output logic [3:0]  response_over
 );
 
-  logic [1:0] credits;
+  // One credit for each request that the crossbar's queue can hold, as many
+  // as the largest window has entries, so credits never stall the gate.
+  localparam logic [3:0] CREDITS = 4'd12;
+
+  logic [3:0] credits;
 
   // Register the request
   always_ff @(posedge clk) begin
@@ -51,13 +55,13 @@ module ure_part_slice_link (
   // Count request credits
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      credits <= 2'd2;
+      credits <= CREDITS;
     end else begin
-      credits <= credits - 2'(gate_send) + 2'(slreq_credit);
+      credits <= credits - 4'(gate_send) + 4'(slreq_credit);
     end
   end
 
-  assign credit_available = credits != 2'd0;
+  assign credit_available = credits != 4'd0;
 
   // Register the response lanes
   always_ff @(posedge clk) begin
diff --git a/rtl/ure_top_request_queue.sv b/rtl/ure_top_request_queue.sv
index 7d6485d..66f9edb 100644
--- a/rtl/ure_top_request_queue.sv
+++ b/rtl/ure_top_request_queue.sv
@@ -1,6 +1,8 @@
 // Slice request queue of one partition
 
-module ure_top_request_queue (
+module ure_top_request_queue #(
+  parameter int DEPTH = 12
+) (
   input  logic            clk,
   input  logic            rst_n,
 
@@ -23,129 +25,178 @@ module ure_top_request_queue (
   output logic [3:0]      bank_marked
 );
 
-  logic [1:0]       held_valid;
-  logic [1:0][9:0]  held_slice;
-  logic [1:0][15:0] held_length;
-  logic [1:0][3:0]  held_slot;
-  logic [1:0]       held_marked;
-  logic             older0;
-
-  logic [3:0] match0;
-  logic [3:0] match1;
-  logic [3:0] match_incoming;
-  logic [3:0] pick0;
-  logic [3:0] pick1;
-  logic [3:0] pick_incoming;
-  logic       leave0;
-  logic       leave1;
-  logic       leave_incoming;
-  logic       write0;
-  logic       write1;
-  logic       store0;
-  logic       store1;
-  logic [1:0] leave_count;
-  logic [1:0] left_count;
-  logic [1:0] credit_total;
-  logic [1:0] credit_pending;
+  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
+
+  logic [DEPTH-1:0]            held_valid;
+  logic [DEPTH-1:0][9:0]       held_slice;
+  logic [DEPTH-1:0][15:0]      held_length;
+  logic [DEPTH-1:0][3:0]       held_slot;
+  logic [DEPTH-1:0]            held_marked;
+  logic [PAIRS-1:0]            lower_first;
+  logic [DEPTH-1:0][DEPTH-1:0] ahead;
+
+  logic [3:0][DEPTH-1:0]       match;
+  logic [3:0]                  match_held;
+  logic [3:0]                  match_incoming;
+  logic [3:0][DEPTH-1:0]       pick;
+  logic [3:0]                  pick_incoming;
+  logic                        leave_incoming;
+  logic [DEPTH-1:0]            free_first;
+  logic [DEPTH-1:0]            write;
+  logic [DEPTH-1:0]            store;
+  logic [DEPTH-1:0]            leave;
+  logic [2:0]                  leave_count;
+  logic [2:0]                  left_count;
+  logic [3:0]                  credit_total;
+  logic [3:0]                  credit_pending;
+
+  // Expand the stored age of each pair of entries.
+  // ahead[entry][other] is high when other was written before entry. One bit
+  // is kept per pair, high when the lower-numbered entry was written first.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_age_row
+    for (genvar other = 0; other < DEPTH; other++) begin : gen_age_column
+      if (other < entry) begin : gen_lower
+        assign ahead[entry][other] = lower_first[other * DEPTH - other * (other + 1) / 2 + entry - other - 1];
+      end else if (other > entry) begin : gen_higher
+        assign ahead[entry][other] = ~lower_first[entry * DEPTH - entry * (entry + 1) / 2 + other - entry - 1];
+      end else begin : gen_same
+        assign ahead[entry][other] = 1'b0;
+      end
+    end
+  end
 
   // Match each request to its bank
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      match0[bank] = held_valid[0] & (held_slice[0][1:0] == bank[1:0]);
-      match1[bank] = held_valid[1] & (held_slice[1][1:0] == bank[1:0]);
+      for (int entry = 0; entry < DEPTH; entry++) begin
+        match[bank][entry] = held_valid[entry] & (held_slice[entry][1:0] == bank[1:0]);
+      end
+      match_held[bank] = |match[bank];
       match_incoming[bank] = request_valid & (request_slice[1:0] == bank[1:0]);
     end
   end
 
   // Offer the oldest request of this partition to each bank.
-  // The partition holds at most two requests, so the incoming one is offered only
-  // when no held request targets the same bank.
-  assign pick0 = match0 & (~match1 | {4{older0}});
-  assign pick1 = match1 & (~match0 | {4{~older0}});
-  assign pick_incoming = match_incoming & ~match0 & ~match1;
-  assign bank_request = match0 | match1 | match_incoming;
+  // The incoming request is offered only when no held request targets the
+  // same bank, because every held request is older.
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int entry = 0; entry < DEPTH; entry++) begin
+        pick[bank][entry] = match[bank][entry] & ~|(match[bank] & ahead[entry]);
+      end
+      pick_incoming[bank] = match_incoming[bank] & ~match_held[bank];
+    end
+  end
+
+  assign bank_request = match_held | match_incoming;
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      bank_index[bank] = ({8{pick0[bank]}} & held_slice[0][9:2])
-                       | ({8{pick1[bank]}} & held_slice[1][9:2])
-                       | ({8{pick_incoming[bank]}} & request_slice[9:2]);
-      bank_length[bank] = ({16{pick0[bank]}} & held_length[0])
-                        | ({16{pick1[bank]}} & held_length[1])
-                        | ({16{pick_incoming[bank]}} & request_length);
-      bank_slot[bank] = ({4{pick0[bank]}} & held_slot[0])
-                      | ({4{pick1[bank]}} & held_slot[1])
-                      | ({4{pick_incoming[bank]}} & request_slot);
+      bank_index[bank] = {8{pick_incoming[bank]}} & request_slice[9:2];
+      bank_length[bank] = {16{pick_incoming[bank]}} & request_length;
+      bank_slot[bank] = {4{pick_incoming[bank]}} & request_slot;
+      for (int entry = 0; entry < DEPTH; entry++) begin
+        bank_index[bank] = bank_index[bank] | ({8{pick[bank][entry]}} & held_slice[entry][9:2]);
+        bank_length[bank] = bank_length[bank] | ({16{pick[bank][entry]}} & held_length[entry]);
+        bank_slot[bank] = bank_slot[bank] | ({4{pick[bank][entry]}} & held_slot[entry]);
+      end
     end
   end
 
   // Remove granted requests
-  assign leave0 = |(pick0 & bank_grant);
-  assign leave1 = |(pick1 & bank_grant);
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      leave[entry] = 1'b0;
+      for (int bank = 0; bank < 4; bank++) begin
+        leave[entry] = leave[entry] | (pick[bank][entry] & bank_grant[bank]);
+      end
+    end
+  end
+
   assign leave_incoming = |(pick_incoming & bank_grant);
 
-  // Write every incoming request into a free entry and keep it if it lost.
-  // The data enables leave out the grant to keep the arbiter off their path.
-  assign write0 = request_valid & ~held_valid[0];
-  assign write1 = request_valid & held_valid[0];
-  assign store0 = write0 & ~leave_incoming;
-  assign store1 = write1 & ~leave_incoming;
+  // Find the lowest free entry
+  always_comb begin
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      free_first[entry] = ~held_valid[entry];
+      for (int lower = 0; lower < entry; lower++) begin
+        free_first[entry] = free_first[entry] & held_valid[lower];
+      end
+    end
+  end
+
+  // Write every incoming request into the lowest free entry and keep it if it lost.
+  // The partition holds at most DEPTH requests with its credits, so an entry
+  // is free whenever one arrives. The data and age enables leave out the
+  // grant to keep the arbiter off their path.
+  assign write = {DEPTH{request_valid}} & free_first;
+  assign store = write & {DEPTH{~leave_incoming}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      held_valid <= 2'b00;
-      held_marked <= 2'b00;
-      older0 <= 1'b0;
+      held_valid <= '0;
+      held_marked <= '0;
     end else begin
-      held_valid[0] <= (held_valid[0] & ~leave0) | store0;
-      held_valid[1] <= (held_valid[1] & ~leave1) | store1;
-      held_marked[0] <= mark | (held_marked[0] & ~write0);
-      held_marked[1] <= mark | (held_marked[1] & ~write1);
-      if (store0) begin
-        older0 <= 1'b0;
-      end else if (store1) begin
-        older0 <= 1'b1;
+      held_valid <= (held_valid & ~leave) | store;
+      held_marked <= {DEPTH{mark}} | (held_marked & ~write);
+    end
+  end
+
+  // Record which entry of each pair was written first
+  for (genvar lower = 0; lower < DEPTH; lower++) begin : gen_age_lower
+    for (genvar higher = lower + 1; higher < DEPTH; higher++) begin : gen_age_higher
+      always_ff @(posedge clk) begin
+        if (write[lower]) begin
+          lower_first[lower * DEPTH - lower * (lower + 1) / 2 + higher - lower - 1] <= 1'b0;
+        end else if (write[higher]) begin
+          lower_first[lower * DEPTH - lower * (lower + 1) / 2 + higher - lower - 1] <= 1'b1;
+        end
       end
     end
   end
 
   // Report the banks that still hold a marked request
-  // The mark tags both entries, and a tag counts only while its entry is
+  // The mark tags every entry, and a tag counts only while its entry is
   // valid. A free entry loses its tag when it is written, so the tags stay
   // off the grant path.
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      bank_marked[bank] = (held_marked[0] & match0[bank]) | (held_marked[1] & match1[bank]);
+      bank_marked[bank] = |(held_marked & match[bank]);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (write0) begin
-      held_slice[0] <= request_slice;
-      held_length[0] <= request_length;
-      held_slot[0] <= request_slot;
-    end
-    if (write1) begin
-      held_slice[1] <= request_slice;
-      held_length[1] <= request_length;
-      held_slot[1] <= request_slot;
+    for (int entry = 0; entry < DEPTH; entry++) begin
+      if (write[entry]) begin
+        held_slice[entry] <= request_slice;
+        held_length[entry] <= request_length;
+        held_slot[entry] <= request_slot;
+      end
     end
   end
 
   // Return one credit per cycle for each request that left, a cycle after the grant.
-  // Two requests can leave at one odd edge, so the second credit follows a cycle later.
-  assign leave_count = {1'b0, leave0} + {1'b0, leave1} + {1'b0, leave_incoming};
-  assign credit_total = credit_pending + left_count;
+  // Each granted bank takes exactly one request, so the grants count them.
+  // Up to four requests can leave at one odd edge, and the others' credits
+  // follow a cycle apart.
+  always_comb begin
+    leave_count = 3'd0;
+    for (int bank = 0; bank < 4; bank++) begin
+      leave_count = leave_count + {2'b00, bank_grant[bank]};
+    end
+  end
+
+  assign credit_total = credit_pending + {1'b0, left_count};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      left_count <= 2'd0;
+      left_count <= 3'd0;
       credit <= 1'b0;
-      credit_pending <= 2'd0;
+      credit_pending <= 4'd0;
     end else begin
       left_count <= leave_count;
-      credit <= credit_total != 2'd0;
-      credit_pending <= credit_total - {1'b0, credit_total != 2'd0};
+      credit <= credit_total != 4'd0;
+      credit_pending <= credit_total - {3'b000, credit_total != 4'd0};
     end
   end
 
