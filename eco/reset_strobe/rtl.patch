diff -ruN a/rtl/agc_gain_ctrl.sv b/rtl/agc_gain_ctrl.sv
--- a/rtl/agc_gain_ctrl.sv
+++ b/rtl/agc_gain_ctrl.sv
@@ -26,6 +26,9 @@
   input  logic [1:0]   gain_force_chain,
   input  logic [6:0]   gain_force_code,
 
+  // high in a core reset and in the first cycle after it
+  input  logic         reset_recent,
+
   // window update from the decision unit
   input  logic         update_valid,
   input  logic [31:0]  update_delta,
@@ -286,13 +289,14 @@
 
   // A GAIN write raises the strobe even when it loads the held code or
   // loses to a backoff, so that software can bring the RF front end back
-  // in line by writing the codes again. The write pulse joins ahead of the
-  // reset, which still wins.
+  // in line by writing the codes again. The first edge after a core reset
+  // raises it too, because the reset loads CODE_RESET with no strobe and
+  // the RF front end would keep its old codes. The reset itself still wins.
   always_ff @(posedge clk) begin
     if (rst)
       gain_strobe <= 1'b0;
     else
-      gain_strobe <= (|code_changed) | gain_force_valid;
+      gain_strobe <= (|code_changed) | gain_force_valid | reset_recent;
   end
 
 endmodule
diff -ruN a/rtl/agc_regfile.sv b/rtl/agc_regfile.sv
--- a/rtl/agc_regfile.sv
+++ b/rtl/agc_regfile.sv
@@ -57,6 +57,7 @@
   output logic                   gain_force_valid,
   output logic [1:0]             gain_force_chain,
   output logic [6:0]             gain_force_code,
+  output logic                   gain_reset_recent,
   input  logic [27:0]            gain_codes,
 
   // RSSI log port
@@ -67,7 +68,7 @@
 );
 
   localparam int          COEFS    = 8 * TAPS;
-  localparam logic [31:0] ID_VALUE = 32'h4441_4702;
+  localparam logic [31:0] ID_VALUE = 32'h4441_4703;
 
   // ----------------------------------------------------------------------
   // Metal revision
@@ -122,6 +123,10 @@
     core_reset_state <= rst | (reset_hold != '0);
   end
 
+  // The count is full in reset and in the first cycle after it alone, so
+  // gain control can announce the reset codes once the reset ends.
+  assign gain_reset_recent = reset_hold == '1;
+
   // ----------------------------------------------------------------------
   // Handshake
   // ----------------------------------------------------------------------
diff -ruN a/rtl/duitama_agc.sv b/rtl/duitama_agc.sv
--- a/rtl/duitama_agc.sv
+++ b/rtl/duitama_agc.sv
@@ -238,6 +238,7 @@
   logic                        gain_force_valid;
   logic [1:0]                  gain_force_chain;
   logic [6:0]                  gain_force_code;
+  logic                        gain_reset_recent;
   logic                        log_read_request;
   logic [7:0]                  log_read_addr;
   logic                        log_read_valid;
@@ -734,6 +735,7 @@
     .gain_force_valid   (gain_force_valid),
     .gain_force_chain   (gain_force_chain),
     .gain_force_code    (gain_force_code),
+    .reset_recent       (gain_reset_recent),
     .update_valid       (update_valid),
     .update_delta       (update_delta),
     .update_first_frame (update_first_frame),
@@ -813,6 +815,7 @@
     .gain_force_valid (gain_force_valid),
     .gain_force_chain (gain_force_chain),
     .gain_force_code  (gain_force_code),
+    .gain_reset_recent (gain_reset_recent),
     .gain_codes       (gain_code),
     .log_read_request (log_read_request),
     .log_read_addr    (log_read_addr),
