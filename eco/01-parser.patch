--- a/rtl/orbg_parser.sv
+++ b/rtl/orbg_parser.sv
@@ -81,7 +81,7 @@
   assign kind = data[3:0];
   assign header_cap = data[27:16];
   assign header_n = data[23:16];
-  assign cap_ok = (header_cap != 12'd0) && (header_cap <= 12'd3072);
+  assign cap_ok = header_cap != 12'd0;
   assign n_ok = (header_n != 8'd0) && (header_n <= 8'd128);
 
   // buffer ownership
@@ -197,7 +197,7 @@
   // configuration packets
   assign control_write = header & user & (kind == 4'd0) & last & cap_ok;
   assign control_code = data[9:8];
-  assign control_cap = header_cap;
+  assign control_cap = (header_cap > 12'd3072) ? 12'd3072 : header_cap;
 
   assign column_valid = pop & (state_q == COLUMNS);
   assign column_first = index_q == 6'd1;
