diff -ruN a/rtl/agc_gain_ctrl.sv b/rtl/agc_gain_ctrl.sv
--- a/rtl/agc_gain_ctrl.sv
+++ b/rtl/agc_gain_ctrl.sv
@@ -284,11 +284,15 @@
   // Strobe
   // ----------------------------------------------------------------------
 
+  // A GAIN write raises the strobe even when it loads the held code or
+  // loses to a backoff, so that software can bring the RF front end back
+  // in line by writing the codes again. The write pulse joins ahead of the
+  // reset, which still wins.
   always_ff @(posedge clk) begin
     if (rst)
       gain_strobe <= 1'b0;
     else
-      gain_strobe <= |code_changed;
+      gain_strobe <= (|code_changed) | gain_force_valid;
   end
 
 endmodule
diff -ruN a/rtl/agc_regfile.sv b/rtl/agc_regfile.sv
--- a/rtl/agc_regfile.sv
+++ b/rtl/agc_regfile.sv
@@ -67,7 +67,7 @@
 );
 
   localparam int          COEFS    = 8 * TAPS;
-  localparam logic [31:0] ID_VALUE = 32'h4441_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4441_4702;
 
   // ----------------------------------------------------------------------
   // Metal revision
