diff -ruN a/rtl/ure_reset_sync.sv b/rtl/ure_reset_sync.sv
--- a/rtl/ure_reset_sync.sv
+++ /dev/null
@@ -1,25 +0,0 @@
-// Reset synchronizer
-
-module ure_reset_sync (
-  input  logic clk,
-  input  logic async_rst_n,
-  output logic sync_rst_n
-);
-
-  logic stage1;
-  logic stage2;
-
-  // Assert at once, release after two edges
-  always_ff @(posedge clk or negedge async_rst_n) begin
-    if (!async_rst_n) begin
-      stage1 <= 1'b0;
-      stage2 <= 1'b0;
-    end else begin
-      stage1 <= 1'b1;
-      stage2 <= stage1;
-    end
-  end
-
-  assign sync_rst_n = stage2;
-
-endmodule
diff -ruN a/rtl/ure_top.sv b/rtl/ure_top.sv
--- a/rtl/ure_top.sv
+++ b/rtl/ure_top.sv
@@ -453,6 +453,7 @@
     .fabric_rst_n   (fabric_rst_n),
     .core_rst_n     (core_rst_n),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .hsel           (ahb_hsel),
     .haddr          (ahb_haddr),
     .htrans         (ahb_htrans),
diff -ruN a/rtl/ure_top_ahb_slave.sv b/rtl/ure_top_ahb_slave.sv
--- a/rtl/ure_top_ahb_slave.sv
+++ b/rtl/ure_top_ahb_slave.sv
@@ -5,6 +5,7 @@
   input  logic         fabric_rst_n,
   input  logic         core_rst_n,
   input  logic         scan_en,
+  input  logic         test_mode,
 
   // AHB-Lite
   input  logic         hsel,
@@ -52,7 +53,10 @@
   } state_t;
 
   state_t       state;
+  state_t       state_next;
   logic         reset_n;
+  logic         reset_hold;
+  logic         port_reset_n;
   logic         core_running;
   logic         busy_seen;
   logic         busy_seen_before;
@@ -61,7 +65,9 @@
   logic         settled;
   logic         flush_ack_seen;
   logic         ready;
-  logic         cut_pending;
+  logic         ready_next;
+  logic         hresp_next;
+  logic         request_next;
 
   logic         address_phase;
   logic [16:0]  access_address;
@@ -97,15 +103,26 @@
   logic         snapshot_clk;
   logic         field_clk;
 
-  // Synchronize the fabric reset.
-  // The pin asserts the reset at once, so that the slave stops taking address
-  // phases as soon as the master is reset, and the synchronizer releases it
-  // so that the slave takes an address phase from the third edge after the pin rises.
-  ure_reset_sync u_reset_sync (
-    .clk         (clk),
-    .async_rst_n (fabric_rst_n),
-    .sync_rst_n  (reset_n)
-  );
+  // Hold the fabric reset for one edge past the pin.
+  // The pin sets the flag at once, and the slave's registers reset at every
+  // edge at which it is set, so a pulse between two edges, or a fall that
+  // reaches some registers an edge late, still resets the whole slave. The
+  // pin is the bus reset, released just after an edge, so the slave runs
+  // from the second edge after it, the first at which the master can start
+  // a transfer. A second stage would leave a window in which the master could
+  // start one with ready high. Test mode keeps the pin off the flag, so that
+  // scan alone controls it.
+  assign port_reset_n = fabric_rst_n | test_mode;
+
+  always_ff @(posedge clk or negedge port_reset_n) begin
+    if (!port_reset_n) begin
+      reset_hold <= 1'b1;
+    end else begin
+      reset_hold <= ~fabric_rst_n;
+    end
+  end
+
+  assign reset_n = ~reset_hold;
 
   // Synchronize the core state
   ure_sync u_core_reset_sync (
@@ -152,10 +169,13 @@
   // A reset in the drop phase leaves that phase running. A flush raised again
   // at once could still be in the core's synchronizer when the acknowledge of
   // the last one falls, and its late acknowledge would answer a later flush.
+  // The drop phase is told by the acknowledge still seen high, not by settled,
+  // since a reset that falls just before an edge can clear settled at that
+  // edge and reach the flush only at the next.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       settled <= 1'b0;
-      if (!core_flush && !settled) begin
+      if (!core_flush && flush_ack_seen) begin
         core_flush <= 1'b0;
       end else begin
         core_flush <= 1'b1;
@@ -264,100 +284,103 @@
     end
   end
 
-  // Remember an address phase taken while the slave is in reset.
-  // With other slaves on the bus, the bus can take one while this slave's reset
-  // is being released. The pin clears the flag, because the master's own reset
-  // ends any transfer that it had started before.
-  always_ff @(posedge clk or negedge fabric_rst_n) begin
-    if (!fabric_rst_n) begin
-      cut_pending <= 1'b0;
-    end else if (!reset_n) begin
-      cut_pending <= cut_pending | address_phase;
-    end else if (state == STATE_ERROR) begin
-      cut_pending <= 1'b0;
-    end
-  end
-
   // Finish a core operation after busy falls
   assign complete = (state == STATE_RELEASE) & ~busy_seen & ~busy_seen_before & core_available;
   assign entry_complete = complete & (core_kind == KIND_READ);
 
   // Run the transfer
-  always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      state <= STATE_IDLE;
-      ready <= 1'b0;
-      hresp <= 1'b0;
-      core_request <= 1'b0;
-    end else begin
-      case (state)
-        STATE_DECODE: begin
-          if (transfer_error || (!immediate && !core_available)) begin
-            hresp <= 1'b1;
-            state <= STATE_ERROR;
-          end else if (immediate) begin
-            ready <= 1'b1;
-            state <= STATE_IDLE;
-          end else begin
-            state <= STATE_WAIT;
-          end
+  always_comb begin
+    state_next = state;
+    request_next = core_request;
+    ready_next = ready;
+    hresp_next = hresp;
+    case (state)
+      STATE_DECODE: begin
+        if (transfer_error || (!immediate && !core_available)) begin
+          hresp_next = 1'b1;
+          state_next = STATE_ERROR;
+        end else if (immediate) begin
+          ready_next = 1'b1;
+          state_next = STATE_IDLE;
+        end else begin
+          state_next = STATE_WAIT;
         end
+      end
 
-        STATE_ERROR: begin
-          ready <= 1'b1;
-          state <= STATE_IDLE;
-        end
+      STATE_ERROR: begin
+        ready_next = 1'b1;
+        state_next = STATE_IDLE;
+      end
 
-        STATE_WAIT: begin
-          if (!core_available) begin
-            hresp <= 1'b1;
-            state <= STATE_ERROR;
-          end else if (settled && !busy_seen) begin
-            core_request <= 1'b1;
-            state <= STATE_REQUEST;
-          end
+      STATE_WAIT: begin
+        if (!core_available) begin
+          hresp_next = 1'b1;
+          state_next = STATE_ERROR;
+        end else if (settled && !busy_seen) begin
+          request_next = 1'b1;
+          state_next = STATE_REQUEST;
         end
+      end
 
-        STATE_REQUEST: begin
-          if (!core_available) begin
-            core_request <= 1'b0;
-            hresp <= 1'b1;
-            state <= STATE_ERROR;
-          end else if (busy_seen) begin
-            core_request <= 1'b0;
-            state <= STATE_RELEASE;
-          end
+      STATE_REQUEST: begin
+        if (!core_available) begin
+          request_next = 1'b0;
+          hresp_next = 1'b1;
+          state_next = STATE_ERROR;
+        end else if (busy_seen) begin
+          request_next = 1'b0;
+          state_next = STATE_RELEASE;
         end
+      end
 
-        STATE_RELEASE: begin
-          if (!core_available) begin
-            hresp <= 1'b1;
-            state <= STATE_ERROR;
-          end else if (complete) begin
-            ready <= 1'b1;
-            state <= STATE_IDLE;
-          end
+      STATE_RELEASE: begin
+        if (!core_available) begin
+          hresp_next = 1'b1;
+          state_next = STATE_ERROR;
+        end else if (complete) begin
+          ready_next = 1'b1;
+          state_next = STATE_IDLE;
         end
+      end
 
-        // Answer an address phase taken during the reset with ERROR
-        default: begin
-          hresp <= 1'b0;
-          if (cut_pending) begin
-            hresp <= 1'b1;
-            state <= STATE_ERROR;
-          end else if (address_phase) begin
-            ready <= 1'b0;
-            state <= STATE_DECODE;
-          end else begin
-            ready <= 1'b1;
-          end
+      default: begin
+        hresp_next = 1'b0;
+        if (address_phase) begin
+          ready_next = 1'b0;
+          state_next = STATE_DECODE;
+        end else begin
+          ready_next = 1'b1;
         end
-      endcase
+      end
+    endcase
+
+    if (!reset_n) begin
+      state_next = STATE_IDLE;
+      request_next = 1'b0;
+      ready_next = 1'b1;
+      hresp_next = 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    state <= state_next;
+    core_request <= request_next;
+  end
+
+  // Drive ready and the response from registers.
+  // The pin sets both at once, so that the slave shows ready and OKAY from the
+  // moment the bus reset falls, as AMBA 5 AHB asks of a slave in reset.
+  always_ff @(posedge clk or negedge port_reset_n) begin
+    if (!port_reset_n) begin
+      ready <= 1'b1;
+      hresp <= 1'b0;
+    end else begin
+      ready <= ready_next;
+      hresp <= hresp_next;
     end
   end
 
-  // Hold ready low from the moment the reset pin falls
-  assign hreadyout = ready & reset_n;
+  assign hreadyout = ready;
 
   // Return read data
   always_ff @(posedge clk) begin
