diff -ruN a/rtl/agc_regfile.sv b/rtl/agc_regfile.sv
--- a/rtl/agc_regfile.sv
+++ b/rtl/agc_regfile.sv
@@ -70,6 +70,29 @@
   localparam logic [31:0] ID_VALUE = 32'h4441_4701;
 
   // ----------------------------------------------------------------------
+  // Metal revision
+  // ----------------------------------------------------------------------
+
+  // Each bit of the ID's low nibble is driven by one cell of a tie pair
+  // placed side by side, and the other cell is left unloaded. A metal
+  // change moves a bit by moving its net to the other cell of its pair.
+  logic [3:0] revision;
+
+  for (genvar i = 0; i < 4; i++) begin : g_revision
+    logic high;
+    logic low;
+
+    TIEHIx1_ASAP7_75t_L u_high (.H(high));
+    TIELOx1_ASAP7_75t_L u_low  (.L(low));
+
+    if (ID_VALUE[i]) begin : g_high
+      assign revision[i] = high;
+    end else begin : g_low
+      assign revision[i] = low;
+    end
+  end
+
+  // ----------------------------------------------------------------------
   // Core reset state
   // ----------------------------------------------------------------------
 
@@ -492,7 +515,7 @@
 
   always_comb begin
     read_word = '0;
-    read_word |= {32{sel_id}}       & ID_VALUE;
+    read_word |= {32{sel_id}}       & {ID_VALUE[31:4], revision};
     read_word |= {32{sel_ctrl}}     & {24'b0, cfg_clip_enable, cfg_agc_enable};
     read_word |= {32{sel_status}}   & status_word;
     read_word |= {32{sel_track}}    & {4'b0, cfg_threshold, 12'b0, cfg_shift};
diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_L.sv b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
--- a/tb/cells/TIEHIx1_ASAP7_75t_L.sv
+++ b/tb/cells/TIEHIx1_ASAP7_75t_L.sv
@@ -0,0 +1,11 @@
+// ----------------------------------------------------------------------
+// TIEHIx1_ASAP7_75t_L.sv    Simulation model of the kit tie-high cell
+// ----------------------------------------------------------------------
+
+module TIEHIx1_ASAP7_75t_L (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_L.sv b/tb/cells/TIELOx1_ASAP7_75t_L.sv
--- a/tb/cells/TIELOx1_ASAP7_75t_L.sv
+++ b/tb/cells/TIELOx1_ASAP7_75t_L.sv
@@ -0,0 +1,11 @@
+// ----------------------------------------------------------------------
+// TIELOx1_ASAP7_75t_L.sv    Simulation model of the kit tie-low cell
+// ----------------------------------------------------------------------
+
+module TIELOx1_ASAP7_75t_L (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
