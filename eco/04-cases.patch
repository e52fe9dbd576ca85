--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -191,7 +191,8 @@
 
     def control(self, code, cap):
         self.beats.append(control_beat(code, cap))
-        self.active, self.cap = code, cap
+        if cap != 0:
+            self.active, self.cap = code, min(cap, MAX_CAP)
 
     def raw(self, beats):
         self.beats += beats
@@ -333,8 +334,7 @@
     stimulus.hit(50)
 
     # control packets that must change nothing
-    for beats in ([control_beat(1, 0)], [control_beat(1, MAX_CAP + 1)], [control_beat(1, 0xFFF)],
-                  [control_beat(1, 500)[:2] + (0,), (0, 0, 1)],
+    for beats in ([control_beat(1, 0)], [control_beat(1, 500)[:2] + (0,), (0, 0, 1)],
                   [(0x2 | 1 << 8 | 300 << 16, 1, 1)],
                   [(0xF, 1, 0), (0, 0, 0), (0, 1, 0), (0, 0, 1)]):
         stimulus.raw(beats)
@@ -380,7 +380,7 @@
     stimulus.code(1, 128, random_columns(rng, 128))
     stimulus.control(1, 300)
     stimulus.hit(rng.randint(193, 300))
-    return ("Control packets with cap 0, 3073 and 4095, a two-beat control packet and reserved kinds 2 "
+    return ("Control packets with cap 0, a two-beat control packet and reserved kinds 2 "
             "and 15, column packets cut early, too long and header only, headers with n = 0 and 129, "
             "and codeword packets of 10 and 18 beats. Each is followed by codewords that show the "
             "outcome, and the case ends with a rewrite and good decodes.")
@@ -578,6 +578,31 @@
             "(abandon, count 0, n = 128), the rewrite and a good decode.")
 
 
+def cap_case(cap):
+    """A control packet for code 1 with the given cap field, after code 0 has decoded at cap 192."""
+    def build(stimulus):
+        rng = stimulus.rng
+        columns = random_columns(rng, 128)
+        stimulus.code(0, 128, random_columns(rng, 128))
+        stimulus.code(1, 128, columns)
+        stimulus.control(0, 192)
+        stimulus.abandon()
+        stimulus.control(1, cap)
+        for _ in range(2):
+            stimulus.abandon()
+        far = rng.randint(193, 3000)
+        for query in (MAX_CAP, far):
+            stimulus.codeword(aimed_llrs(rng, columns, 128, query))
+        if cap == 0:
+            outcome = "which changes nothing"
+        else:
+            outcome = "which makes code 1 active at cap %d" % min(cap, MAX_CAP)
+        return ("Codes 0 and 1 at n = 128, code 0 active at cap 192 and an abandoned decode, then a control "
+                "packet for code 1 with cap %d, %s. Two abandoned decodes show the code and the cap in force, "
+                "and two codewords follow that first hit code 1 at queries 3072 and %d." % (cap, outcome, far))
+    return build
+
+
 def waiting_columns(stimulus):
     rng = stimulus.rng
     stimulus.code(0, 128, random_columns(rng, 128))
@@ -625,6 +650,11 @@
     ("lanes", None, 23, lanes),
     ("waiting_columns", None, 24, waiting_columns),
     ("waiting_columns_after", ("waiting_columns", "waiting"), 25, waiting_columns_after),
+    ("cap_0", None, 26, cap_case(0)),
+    ("cap_3071", None, 27, cap_case(3071)),
+    ("cap_3072", None, 28, cap_case(MAX_CAP)),
+    ("cap_3073", None, 29, cap_case(MAX_CAP + 1)),
+    ("cap_4095", None, 30, cap_case(0xFFF)),
 ]
 
 
