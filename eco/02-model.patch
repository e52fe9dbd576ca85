--- a/model/orbg_model.py
+++ b/model/orbg_model.py
@@ -325,9 +325,9 @@
 
     def _control_beat(self, packet, index, tdata, tlast):
         cap = (tdata >> 16) & 0xFFF
-        if index == 0 and tlast and 1 <= cap <= MAX_CAP:
+        if index == 0 and tlast and cap != 0:
             self.active_code = (tdata >> 8) & 3
-            self.cap = cap
+            self.cap = min(cap, MAX_CAP)
         else:
             packet["kind"] = "ignore"
 
