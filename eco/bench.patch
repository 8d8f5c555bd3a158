diff --git a/tb/frg_slice_tb.sv b/tb/frg_slice_tb.sv
index eefec9d..c382702 100644
--- a/tb/frg_slice_tb.sv
+++ b/tb/frg_slice_tb.sv
@@ -129,6 +129,7 @@ module frg_slice_tb;
     } mode_t;
 
     string        test_name = "";
+    string        case_dir = "tests/cases/";
     mode_t        mode = MODE_WORKLOAD;
     real          period_ns = 1.0;
     real          clk_skew_ns = 0.2;
@@ -733,7 +734,7 @@ module frg_slice_tb;
     function automatic logic load_case(input string name);
         string path;
         int    descriptor;
-        path = {"tests/cases/", name, ".hex"};
+        path = {case_dir, name, ".hex"};
         descriptor = $fopen(path, "r");
         if (descriptor == 0) begin
             return 1'b0;
@@ -1154,6 +1155,9 @@ module frg_slice_tb;
             seed = 1;
         end
         void'($urandom(seed));
+        if (!$value$plusargs("cases=%s", case_dir)) begin
+            case_dir = "tests/cases/";
+        end
 
         case (test_name)
             "workload":      mode = MODE_WORKLOAD;
@@ -1164,6 +1168,9 @@ module frg_slice_tb;
             "drain":         mode = MODE_DRAIN;
             "pause_table":   mode = MODE_PAUSE_TABLE;
             "edges":         mode = MODE_EDGES;
+            "enable":        mode = MODE_PAUSE_TABLE;
+            "enable_resets": mode = MODE_PAUSE_TABLE;
+            "workload_half": mode = MODE_WORKLOAD;
             "xcheck":        mode = MODE_XCHECK;
             default:         fail_stop({"unknown test ", test_name});
         endcase
@@ -1174,7 +1181,7 @@ module frg_slice_tb;
         if (mode != MODE_XCHECK) begin
             have_case = load_case(test_name);
             if (!have_case && mode != MODE_RESET_APB) begin
-                fail_stop({"case file tests/cases/", test_name, ".hex cannot be opened"});
+                fail_stop({"case file ", case_dir, test_name, ".hex cannot be opened"});
             end
         end
 
