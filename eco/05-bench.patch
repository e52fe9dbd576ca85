--- a/tb/orbg_tb.sv
+++ b/tb/orbg_tb.sv
@@ -257,9 +257,9 @@
     n = int'(header[23:16]);
     cap = int'(header[27:16]);
     if (header[3:0] == 4'd0) begin
-      if (beats == 1 && cap >= 1 && cap <= 3072) begin
+      if (beats == 1 && cap >= 1) begin
         next.active = code;
-        next.cap = header[27:16];
+        next.cap = (cap > 3072) ? 12'd3072 : header[27:16];
       end
     end else if (header[3:0] == 4'd1 && n >= 1 && n <= 128) begin
       if (beats == 33) begin
@@ -1244,6 +1244,16 @@
     run_case("lanes", 0, 100);
   endtask
 
+  // every cap case from the reset configuration
+  task automatic run_caps();
+    string cases [$];
+    cases = '{"cap_0", "cap_3071", "cap_3072", "cap_3073", "cap_4095"};
+    foreach (cases[i]) begin
+      run_case(cases[i], 10, 80);
+      pulse_resets(1'b1, 1'b0, random_below(3));
+    end
+  endtask
+
   task automatic run_long();
     int file;
     file = load_case("long", config_reset_value(), 1'b0);
@@ -1555,6 +1565,8 @@
       "edges":        run_case("edges", 10, 80);
       "long":         run_long();
       "hits":         run_hits();
+      "caps":         run_caps();
+      "cap_0", "cap_3071", "cap_3072", "cap_3073", "cap_4095": run_case(test_name, 10, 80);
       "core_reset":   run_core_reset();
       "fabric_reset": run_fabric_reset();
       "both_resets":  run_both_resets();
