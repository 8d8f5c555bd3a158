diff -ruN a/rtl/frg_ctrl.sv b/rtl/frg_ctrl.sv
--- a/rtl/frg_ctrl.sv	2026-12-24 08:43:38.579846435 +0000
+++ b/rtl/frg_ctrl.sv	2026-12-24 08:43:38.582699299 +0000
@@ -1,6 +1,6 @@
 // ============================================================================
 // frg_ctrl.sv
-// Slot schedule, channel issue, re-seeds, pause and drain
+// Slot schedule, channel issue, re-seeds, pause, drain and clear
 // ============================================================================
 
 module frg_ctrl #(
@@ -48,6 +48,7 @@
 
     input  logic                   pause,
     input  logic                   drain_request,
+    input  logic                   clear_request,
     output logic                   drain_pending,
     output logic [31:0]            status,
     output logic                   write_allowed
@@ -120,7 +121,7 @@
 
     // A first set computed before a resume may rest on the old table, so a
     // new baseline waits until the refresh has reached the geometry unit.
-    assign start_blocked = pause | paused_q | (|refresh_q) | drain_pending_q | drain_start_q | drain_active;
+    assign start_blocked = pause | paused_q | (|refresh_q) | drain_pending_q | drain_start_q | drain_active | clearing_q;
 
     assign issue     = decide & head_data & (~seed_point | seed_match) & (~channel_zero | ~start_blocked);
     assign start_run = issue & seed_point;
@@ -334,18 +335,27 @@
     assign set_hold = paused;
 
     // ------------------------------------------------------------------------
-    // Post-reset clear
+    // Clear after reset or on request
     // ------------------------------------------------------------------------
+    // The request sets the flag through its next state alone. The address
+    // must keep loading on reset or the flag only, or it would step to 1
+    // before word 0 is written.
     logic [7:0] clear_addr_q;
 
     always_ff @(posedge clk) begin
         if (reset) begin
             clearing_q   <= 1'b1;
             clear_addr_q <= '0;
-        end else if (clearing_q) begin
-            clear_addr_q <= clear_addr_q + 1'b1;
-            if (clear_addr_q == 8'hff) begin
-                clearing_q <= 1'b0;
+        end else begin
+            if (clearing_q) begin
+                clear_addr_q <= clear_addr_q + 1'b1;
+                if (clear_addr_q == 8'hff) begin
+                    clearing_q <= 1'b0;
+                end
+            end
+
+            if (clear_request) begin
+                clearing_q <= 1'b1;
             end
         end
     end
diff -ruN a/rtl/frg_facet_table.sv b/rtl/frg_facet_table.sv
--- a/rtl/frg_facet_table.sv	2026-12-24 08:43:38.567930644 +0000
+++ b/rtl/frg_facet_table.sv	2026-12-24 08:43:38.570775490 +0000
@@ -23,6 +23,7 @@
 
     output logic                  pause,
     output logic                  drain_request,
+    output logic                  clear_request,
     input  logic                  drain_pending,
     input  logic [31:0]           status,
     input  logic                  write_allowed,
@@ -121,6 +122,7 @@
     logic ctrl_write;
     logic pause_q;
     logic drain_request_q;
+    logic clear_request_q;
 
     assign ctrl_write = serve & req_write & is_ctrl;
 
@@ -128,8 +130,10 @@
         if (reset) begin
             pause_q         <= 1'b1;
             drain_request_q <= 1'b0;
+            clear_request_q <= 1'b0;
         end else begin
             drain_request_q <= ctrl_write & req_wdata[1];
+            clear_request_q <= ctrl_write & req_wdata[2] & write_allowed;
             if (ctrl_write) begin
                 pause_q <= req_wdata[0];
             end
@@ -138,6 +142,7 @@
 
     assign pause         = pause_q;
     assign drain_request = drain_request_q;
+    assign clear_request = clear_request_q;
 
     // ------------------------------------------------------------------------
     // Facet table
diff -ruN a/rtl/frg_slice.sv b/rtl/frg_slice.sv
--- a/rtl/frg_slice.sv	2026-12-24 08:43:38.591820670 +0000
+++ b/rtl/frg_slice.sv	2026-12-24 08:43:38.594546731 +0000
@@ -141,6 +141,7 @@
 
     logic         pause;
     logic         drain_request;
+    logic         clear_request;
     logic         drain_pending;
     logic [31:0]  status;
     logic         write_allowed;
@@ -255,6 +256,7 @@
         .drain_active       (drain_active),
         .pause              (pause),
         .drain_request      (drain_request),
+        .clear_request      (clear_request),
         .drain_pending      (drain_pending),
         .status             (status),
         .write_allowed      (write_allowed)
@@ -436,6 +438,7 @@
         .ack_error     (ack_error),
         .pause         (pause),
         .drain_request (drain_request),
+        .clear_request (clear_request),
         .drain_pending (drain_pending),
         .status        (status),
         .write_allowed (write_allowed),
