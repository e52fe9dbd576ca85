--- a/tests/unit/orbg_front_tb.sv
+++ b/tests/unit/orbg_front_tb.sv
@@ -489,9 +489,9 @@
       end
       send_beat(data, beat == 0, beat == beats - 1);
     end
-    if (beats == 1 && cap >= 1 && cap <= 3072) begin
+    if (beats == 1 && cap >= 1) begin
       model_code = code;
-      model_cap = cap;
+      model_cap = (cap > 3072) ? 3072 : cap;
     end
   endtask
 
@@ -923,7 +923,6 @@
 
     // control packets that must change nothing
     send_control(2, 0, 1);
-    send_control(2, 3073, 1);
     send_control(3, 500, 2);
     send_beat({56'd0, 8'h05}, 1'b1, 1'b0);
     send_beat(64'd0, 1'b0, 1'b0);
@@ -937,6 +936,16 @@
     wait_idle();
     $display("bad control packets checked, %0d checks so far", checks);
 
+    // a cap above 3,072 takes effect as 3,072
+    send_control(2, 3073, 1);
+    send_codeword(llr, 16, 15);
+    send_control(3, 4095, 1);
+    send_codeword(llr, 16, 15);
+    send_control(1, 3071, 1);
+    send_codeword(llr, 16, 15);
+    wait_idle();
+    $display("caps above 3072 checked, %0d checks so far", checks);
+
     // short column packet: code 1 stays unwritten with its old n
     send_columns(1, 64, 13, 11, 10);
     send_control(1, 192, 1);
