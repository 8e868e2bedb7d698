--- a/rtl/agc_gain_ctrl.sv
+++ b/rtl/agc_gain_ctrl.sv
@@ -84,6 +84,22 @@
   end
 
   // ----------------------------------------------------------------------
+  // GAIN write held to LIMIT
+  // ----------------------------------------------------------------------
+
+  // gmax wins when gmin > gmax, as in the window update.
+  logic [6:0] force_code_limited;
+
+  always_comb begin
+    if (gain_force_code > cfg_gmax)
+      force_code_limited = cfg_gmax;
+    else if (gain_force_code < cfg_gmin)
+      force_code_limited = (cfg_gmin > cfg_gmax) ? cfg_gmax : cfg_gmin;
+    else
+      force_code_limited = gain_force_code;
+  end
+
+  // ----------------------------------------------------------------------
   // Per-chain code, hold-off and event frame
   // ----------------------------------------------------------------------
 
@@ -196,7 +212,7 @@
       if (backoff)
         code_changed[c] = backoff_code != code;
       else if (force_write)
-        code_changed[c] = gain_force_code != code;
+        code_changed[c] = force_code_limited != code;
       else
         code_changed[c] = update_event;
     end
@@ -212,7 +228,7 @@
         if (backoff)
           code <= backoff_code;
         else if (force_write)
-          code <= gain_force_code;
+          code <= force_code_limited;
         else if (update_event)
           code <= update_code;
 
