diff --git a/rtl/frg_facet_table.sv b/rtl/frg_facet_table.sv
index e73629a..5cd8ea1 100644
--- a/rtl/frg_facet_table.sv
+++ b/rtl/frg_facet_table.sv
@@ -32,6 +32,7 @@ module frg_facet_table #(
     output logic [71:0]           table_coef,
     output logic [23:0]           table_origin,
     output logic [23:0]           ratio,
+    output logic [7:0]            facet_enable,
 
     input  logic [LANES-1:0]      drop_valid,
     input  logic [LANES-1:0][2:0] drop_facet,
@@ -84,6 +85,7 @@ module frg_facet_table #(
     logic       is_ctrl;
     logic       is_status;
     logic       is_ratio;
+    logic       is_enable;
     logic       is_coef;
     logic       is_origin;
     logic       is_drops;
@@ -101,12 +103,13 @@ module frg_facet_table #(
     assign is_ctrl   = word == 10'h001;
     assign is_status = word == 10'h002;
     assign is_ratio  = word == 10'h003;
+    assign is_enable = word == 10'h005;
     assign is_coef   = in_facets & (field <= 4'd8);
     assign is_origin = in_facets & (field == 4'd9);
     assign is_drops  = in_facets & (field == 4'd10);
     assign is_sats   = in_facets & (field == 4'd11);
 
-    assign guarded = is_ratio | is_coef | is_origin | is_drops | is_sats;
+    assign guarded = is_ratio | is_enable | is_coef | is_origin | is_drops | is_sats;
 
     assign error = ~(is_id | is_ctrl | is_status | guarded)
                  | (req_write & (is_id | is_status))
@@ -201,6 +204,31 @@ module frg_facet_table #(
     assign table_origin = origin_q[table_facet];
     assign ratio        = ratio_q;
 
+    // ------------------------------------------------------------------------
+    // Facet enable
+    // ------------------------------------------------------------------------
+    // Reset sets every bit, so the word takes its own data rather than the
+    // table's zeroed write data
+    logic       enable_clk;
+    logic [7:0] enable_data;
+    logic [7:0] enable_q;
+
+    assign enable_data = reset ? 8'hFF : req_wdata[7:0];
+
+    frg_clock_gate u_enable_gate (
+        .clk         (clk),
+        .enable      (write_accepted & is_enable),
+        .test_enable (scan_en),
+        .force_on    (reset),
+        .gated_clk   (enable_clk)
+    );
+
+    always_ff @(posedge enable_clk) begin
+        enable_q <= enable_data;
+    end
+
+    assign facet_enable = enable_q;
+
     // ------------------------------------------------------------------------
     // Counters
     // ------------------------------------------------------------------------
@@ -259,6 +287,9 @@ module frg_facet_table #(
         if (is_ratio) begin
             read_word = {8'b0, ratio_q};
         end
+        if (is_enable) begin
+            read_word = {24'b0, enable_q};
+        end
         for (int j = 0; j < 9; j++) begin
             if (is_coef && field == 4'(j)) begin
                 read_word = {8'b0, coef_q[facet][j]};
diff --git a/rtl/frg_lane.sv b/rtl/frg_lane.sv
index 44b4389..0a64515 100644
--- a/rtl/frg_lane.sv
+++ b/rtl/frg_lane.sv
@@ -16,6 +16,10 @@ module frg_lane #(
     input  logic        visit_odd,
     input  logic [15:0] visit_i,
     input  logic [15:0] visit_q,
+    // Only the bits of the lane's own facets are read
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  logic [7:0]  facet_enable,
+    /* verilator lint_on UNUSEDSIGNAL */
 
     output logic [2:0]  pr_facet,
     output logic        pr_odd,
@@ -166,6 +170,7 @@ module frg_lane #(
     );
 
     logic in_tile2_q;
+    logic enabled2;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -178,8 +183,8 @@ module frg_lane #(
             valid0_q     <= visit_valid;
             valid1_q     <= valid0_q;
             valid2_q     <= valid1_q;
-            upd_valid_q  <= valid2_q & in_tile2_q;
-            drop_valid_q <= valid2_q & ~in_tile2_q;
+            upd_valid_q  <= valid2_q & in_tile2_q & enabled2;
+            drop_valid_q <= valid2_q & ~in_tile2_q & enabled2;
         end
     end
 
@@ -377,6 +382,10 @@ module frg_lane #(
         end
     end
 
+    // Facets switched off in ENABLE keep their visits but send no update
+    // and count no drop
+    assign enabled2 = facet_enable[FACET_BASE | 3'(facet2_q)];
+
     // ------------------------------------------------------------------------
     // Rounding, phasor write-back and update (t + 3)
     // ------------------------------------------------------------------------
diff --git a/rtl/frg_slice.sv b/rtl/frg_slice.sv
index 288eb51..57ea1b0 100644
--- a/rtl/frg_slice.sv
+++ b/rtl/frg_slice.sv
@@ -71,6 +71,7 @@ module frg_slice #(
     logic [71:0]  table_coef;
     logic [23:0]  table_origin;
     logic [23:0]  ratio;
+    logic [7:0]   facet_enable;
 
     logic         seed_ready;
     logic         seed_first;
@@ -306,39 +307,40 @@ module frg_slice #(
             .LANES (LANES),
             .LANE  (l)
         ) u_lane (
-            .clk         (clk),
-            .reset       (reset),
-            .scan_en     (scan_en),
-            .visit_valid (visit_valid[l]),
-            .visit_facet (visit_facet[l]),
-            .visit_odd   (visit_odd[l]),
-            .visit_i     (visit_i[l]),
-            .visit_q     (visit_q[l]),
-            .pr_facet    (pr_facet[l]),
-            .pr_odd      (pr_odd[l]),
-            .cr_facet    (cr_facet[l]),
-            .pr_phasor   (pr_phasor[l]),
-            .pr_step     (pr_step[l]),
-            .cr_u        (cr_u[l]),
-            .cr_v        (cr_v[l]),
-            .cr_du       (cr_du[l]),
-            .cr_dv       (cr_dv[l]),
-            .pw_en       (pw_en[l]),
-            .pw_facet    (pw_facet[l]),
-            .pw_odd      (pw_odd[l]),
-            .pw_data     (pw_data[l]),
-            .cw_en       (cw_en[l]),
-            .cw_facet    (cw_facet[l]),
-            .cw_u        (cw_u[l]),
-            .cw_v        (cw_v[l]),
-            .upd_valid   (upd_valid[l]),
-            .upd_facet   (upd_facet[l]),
-            .upd_addr    (upd_addr[l]),
-            .upd_i       (upd_i[l]),
-            .upd_q       (upd_q[l]),
-            .drop_valid  (drop_valid[l]),
-            .drop_facet  (drop_facet[l]),
-            .busy        (lane_busy[l])
+            .clk          (clk),
+            .reset        (reset),
+            .scan_en      (scan_en),
+            .visit_valid  (visit_valid[l]),
+            .visit_facet  (visit_facet[l]),
+            .visit_odd    (visit_odd[l]),
+            .visit_i      (visit_i[l]),
+            .visit_q      (visit_q[l]),
+            .facet_enable (facet_enable),
+            .pr_facet     (pr_facet[l]),
+            .pr_odd       (pr_odd[l]),
+            .cr_facet     (cr_facet[l]),
+            .pr_phasor    (pr_phasor[l]),
+            .pr_step      (pr_step[l]),
+            .cr_u         (cr_u[l]),
+            .cr_v         (cr_v[l]),
+            .cr_du        (cr_du[l]),
+            .cr_dv        (cr_dv[l]),
+            .pw_en        (pw_en[l]),
+            .pw_facet     (pw_facet[l]),
+            .pw_odd       (pw_odd[l]),
+            .pw_data      (pw_data[l]),
+            .cw_en        (cw_en[l]),
+            .cw_facet     (cw_facet[l]),
+            .cw_u         (cw_u[l]),
+            .cw_v         (cw_v[l]),
+            .upd_valid    (upd_valid[l]),
+            .upd_facet    (upd_facet[l]),
+            .upd_addr     (upd_addr[l]),
+            .upd_i        (upd_i[l]),
+            .upd_q        (upd_q[l]),
+            .drop_valid   (drop_valid[l]),
+            .drop_facet   (drop_facet[l]),
+            .busy         (lane_busy[l])
         );
     end
 
@@ -442,6 +444,7 @@ module frg_slice #(
         .table_coef    (table_coef),
         .table_origin  (table_origin),
         .ratio         (ratio),
+        .facet_enable  (facet_enable),
         .drop_valid    (drop_valid),
         .drop_facet    (drop_facet),
         .sat_event     (sat_event)
diff --git a/tests/unit/frg_core_tb.sv b/tests/unit/frg_core_tb.sv
index ff3d87d..e3af6c9 100644
--- a/tests/unit/frg_core_tb.sv
+++ b/tests/unit/frg_core_tb.sv
@@ -176,39 +176,40 @@ module frg_core_tb #(
 
     for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
         frg_lane #(.LANES(LANES), .LANE(lane)) u_lane (
-            .clk         (clk),
-            .reset       (reset),
-            .scan_en     (1'b0),
-            .visit_valid (visit_valid[lane]),
-            .visit_facet (visit_facet[lane]),
-            .visit_odd   (visit_odd[lane]),
-            .visit_i     (visit_i[lane]),
-            .visit_q     (visit_q[lane]),
-            .pr_facet    (pr_facet[lane]),
-            .pr_odd      (pr_odd[lane]),
-            .cr_facet    (cr_facet[lane]),
-            .pr_phasor   (pr_phasor[lane]),
-            .pr_step     (pr_step[lane]),
-            .cr_u        (cr_u[lane]),
-            .cr_v        (cr_v[lane]),
-            .cr_du       (cr_du[lane]),
-            .cr_dv       (cr_dv[lane]),
-            .pw_en       (pw_en[lane]),
-            .pw_facet    (pw_facet[lane]),
-            .pw_odd      (pw_odd[lane]),
-            .pw_data     (pw_data[lane]),
-            .cw_en       (cw_en[lane]),
-            .cw_facet    (cw_facet[lane]),
-            .cw_u        (cw_u[lane]),
-            .cw_v        (cw_v[lane]),
-            .upd_valid   (upd_valid[lane]),
-            .upd_facet   (upd_facet[lane]),
-            .upd_addr    (upd_addr[lane]),
-            .upd_i       (upd_i[lane]),
-            .upd_q       (upd_q[lane]),
-            .drop_valid  (drop_valid[lane]),
-            .drop_facet  (drop_facet[lane]),
-            .busy        (lane_busy[lane])
+            .clk          (clk),
+            .reset        (reset),
+            .scan_en      (1'b0),
+            .visit_valid  (visit_valid[lane]),
+            .visit_facet  (visit_facet[lane]),
+            .visit_odd    (visit_odd[lane]),
+            .visit_i      (visit_i[lane]),
+            .visit_q      (visit_q[lane]),
+            .facet_enable ('1),
+            .pr_facet     (pr_facet[lane]),
+            .pr_odd       (pr_odd[lane]),
+            .cr_facet     (cr_facet[lane]),
+            .pr_phasor    (pr_phasor[lane]),
+            .pr_step      (pr_step[lane]),
+            .cr_u         (cr_u[lane]),
+            .cr_v         (cr_v[lane]),
+            .cr_du        (cr_du[lane]),
+            .cr_dv        (cr_dv[lane]),
+            .pw_en        (pw_en[lane]),
+            .pw_facet     (pw_facet[lane]),
+            .pw_odd       (pw_odd[lane]),
+            .pw_data      (pw_data[lane]),
+            .cw_en        (cw_en[lane]),
+            .cw_facet     (cw_facet[lane]),
+            .cw_u         (cw_u[lane]),
+            .cw_v         (cw_v[lane]),
+            .upd_valid    (upd_valid[lane]),
+            .upd_facet    (upd_facet[lane]),
+            .upd_addr     (upd_addr[lane]),
+            .upd_i        (upd_i[lane]),
+            .upd_q        (upd_q[lane]),
+            .drop_valid   (drop_valid[lane]),
+            .drop_facet   (drop_facet[lane]),
+            .busy         (lane_busy[lane])
         );
     end
 
