--- a/rtl/ure_reset_sync.sv
+++ b/rtl/ure_reset_sync.sv
@@ -0,0 +1,25 @@
+// Reset synchronizer
+
+module ure_reset_sync (
+  input  logic clk,
+  input  logic async_rst_n,
+  output logic sync_rst_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  // Assert at once, release after two edges
+  always_ff @(posedge clk or negedge async_rst_n) begin
+    if (!async_rst_n) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= 1'b1;
+      stage2 <= stage1;
+    end
+  end
+
+  assign sync_rst_n = stage2;
+
+endmodule
--- a/rtl/ure_top.sv
+++ b/rtl/ure_top.sv
@@ -113,6 +113,8 @@
   logic [47:0]        fabric_threshold;
   logic               core_busy;
   logic [127:0]       core_result;
+  logic               fabric_flush;
+  logic               core_flush_ack;
 
   logic [3:0]         maintenance_valid;
   logic [1:0]         maintenance_operation;
@@ -469,7 +471,9 @@
     .core_threshold (fabric_threshold),
     .core_busy      (core_busy),
     .core_result    (core_result),
-    .core_init_done (init_done)
+    .core_init_done (init_done),
+    .core_flush     (fabric_flush),
+    .core_flush_ack (core_flush_ack)
   );
 
   // Carry out bus operations in the core domain
@@ -488,6 +492,8 @@
     .fabric_threshold (fabric_threshold),
     .busy             (core_busy),
     .result           (core_result),
+    .fabric_flush     (fabric_flush),
+    .flush_ack        (core_flush_ack),
     .partition_valid  (maintenance_valid),
     .operation        (maintenance_operation),
     .level            (maintenance_level),
--- a/rtl/ure_top_ahb_slave.sv
+++ b/rtl/ure_top_ahb_slave.sv
@@ -27,7 +27,9 @@
   output logic [47:0]  core_threshold,
   input  logic         core_busy,
   input  logic [127:0] core_result,
-  input  logic         core_init_done
+  input  logic         core_init_done,
+  output logic         core_flush,
+  input  logic         core_flush_ack
 );
 
   localparam logic [1:0] KIND_READ = 2'd0;
@@ -57,7 +59,9 @@
   logic         init_seen;
   logic         core_available;
   logic         settled;
-  logic [1:0]   settle_count;
+  logic         flush_ack_seen;
+  logic         ready;
+  logic         cut_pending;
 
   logic         address_phase;
   logic [16:0]  access_address;
@@ -94,12 +98,13 @@
   logic         field_clk;
 
   // Synchronize the fabric reset.
-  // The synchronizer output resets the slave directly, so that it takes an address
-  // phase from the third edge after the reset pin rises.
-  ure_sync u_reset_sync (
-    .clk      (clk),
-    .async_in (fabric_rst_n),
-    .sync_out (reset_n)
+  // The pin asserts the reset at once, so that the slave stops taking address
+  // phases as soon as the master is reset, and the synchronizer releases it
+  // so that the slave takes an address phase from the third edge after the pin rises.
+  ure_reset_sync u_reset_sync (
+    .clk         (clk),
+    .async_rst_n (fabric_rst_n),
+    .sync_rst_n  (reset_n)
   );
 
   // Synchronize the core state
@@ -121,6 +126,12 @@
     .sync_out (init_seen)
   );
 
+  ure_sync u_flush_ack_sync (
+    .clk      (clk),
+    .async_in (core_flush_ack),
+    .sync_out (flush_ack_seen)
+  );
+
   assign core_available = core_running & init_seen;
 
   // Keep busy one cycle longer. Busy and init done fall at one core edge on a core
@@ -133,21 +144,28 @@
     end
   end
 
-  // Wait for busy to settle after a fabric reset.
-  // A request cut short by the reset can still raise busy a few cycles later,
-  // so busy must stay low for four cycles before the first request.
+  // Flush the request crossing after a fabric reset.
+  // A request cut short by the reset can still be taken by the core, however
+  // slow its clock. The flush stays high from the reset until the core
+  // acknowledges it, which the core does only while idle with the request seen
+  // low. The slave requests again once the acknowledge has fallen.
+  // A reset in the drop phase leaves that phase running. A flush raised again
+  // at once could still be in the core's synchronizer when the acknowledge of
+  // the last one falls, and its late acknowledge would answer a later flush.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       settled <= 1'b0;
-      settle_count <= 2'd0;
-    end else if (!settled) begin
-      if (busy_seen) begin
-        settle_count <= 2'd0;
-      end else if (settle_count == 2'd3) begin
-        settled <= 1'b1;
+      if (!core_flush && !settled) begin
+        core_flush <= 1'b0;
       end else begin
-        settle_count <= settle_count + 2'd1;
+        core_flush <= 1'b1;
+      end
+    end else if (core_flush) begin
+      if (flush_ack_seen) begin
+        core_flush <= 1'b0;
       end
+    end else if (!settled && !flush_ack_seen) begin
+      settled <= 1'b1;
     end
   end
 
@@ -246,6 +264,20 @@
     end
   end
 
+  // Remember an address phase taken while the slave is in reset.
+  // With other slaves on the bus, the bus can take one while this slave's reset
+  // is being released. The pin clears the flag, because the master's own reset
+  // ends any transfer that it had started before.
+  always_ff @(posedge clk or negedge fabric_rst_n) begin
+    if (!fabric_rst_n) begin
+      cut_pending <= 1'b0;
+    end else if (!reset_n) begin
+      cut_pending <= cut_pending | address_phase;
+    end else if (state == STATE_ERROR) begin
+      cut_pending <= 1'b0;
+    end
+  end
+
   // Finish a core operation after busy falls
   assign complete = (state == STATE_RELEASE) & ~busy_seen & ~busy_seen_before & core_available;
   assign entry_complete = complete & (core_kind == KIND_READ);
@@ -254,7 +286,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state <= STATE_IDLE;
-      hreadyout <= 1'b0;
+      ready <= 1'b0;
       hresp <= 1'b0;
       core_request <= 1'b0;
     end else begin
@@ -264,7 +296,7 @@
             hresp <= 1'b1;
             state <= STATE_ERROR;
           end else if (immediate) begin
-            hreadyout <= 1'b1;
+            ready <= 1'b1;
             state <= STATE_IDLE;
           end else begin
             state <= STATE_WAIT;
@@ -272,7 +304,7 @@
         end
 
         STATE_ERROR: begin
-          hreadyout <= 1'b1;
+          ready <= 1'b1;
           state <= STATE_IDLE;
         end
 
@@ -302,24 +334,31 @@
             hresp <= 1'b1;
             state <= STATE_ERROR;
           end else if (complete) begin
-            hreadyout <= 1'b1;
+            ready <= 1'b1;
             state <= STATE_IDLE;
           end
         end
 
+        // Answer an address phase taken during the reset with ERROR
         default: begin
           hresp <= 1'b0;
-          if (address_phase) begin
-            hreadyout <= 1'b0;
+          if (cut_pending) begin
+            hresp <= 1'b1;
+            state <= STATE_ERROR;
+          end else if (address_phase) begin
+            ready <= 1'b0;
             state <= STATE_DECODE;
           end else begin
-            hreadyout <= 1'b1;
+            ready <= 1'b1;
           end
         end
       endcase
     end
   end
 
+  // Hold ready low from the moment the reset pin falls
+  assign hreadyout = ready & reset_n;
+
   // Return read data
   always_ff @(posedge clk) begin
     if (!reset_n) begin
--- a/rtl/ure_top_maintenance.sv
+++ b/rtl/ure_top_maintenance.sv
@@ -17,6 +17,8 @@
   input  logic [47:0]        fabric_threshold,
   output logic               busy,
   output logic [127:0]       result,
+  input  logic               fabric_flush,
+  output logic               flush_ack,
 
   // partitions
   output logic [3:0]         partition_valid,
@@ -61,6 +63,7 @@
 
   state_t     state;
   logic       request_seen;
+  logic       flush_seen;
   logic [1:0] stream;
   logic [1:0] hold_count;
   logic       take;
@@ -77,6 +80,15 @@
     .sync_out (request_seen)
   );
 
+  // Synchronize the fabric flush.
+  // Its synchronizer has the request synchronizer's depth and clock, so a
+  // flush seen high means the request was sampled low at that same edge.
+  ure_sync u_flush_sync (
+    .clk      (clk),
+    .async_in (fabric_flush),
+    .sync_out (flush_seen)
+  );
+
   assign take = (state == STATE_IDLE) & request_seen & init_done;
   assign beat = (state == STATE_PARTITION) & partition_rvalid[stream];
   assign bank_load = (state == STATE_BANK_WAIT) & bank_done[index[1:0]];
@@ -193,6 +205,15 @@
     end
   end
 
+  // Acknowledge a flush once no request is left
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flush_ack <= 1'b0;
+    end else begin
+      flush_ack <= flush_seen & ~request_seen & (state == STATE_IDLE);
+    end
+  end
+
   // Hold the result for the fabric domain
   assign result_load = (take & (fabric_kind == KIND_TIMESTAMP)) | beat | (bank_load & (operation == KIND_READ));
 
