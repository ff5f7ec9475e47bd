--- a/rtl/lane_lms.sv
+++ b/rtl/lane_lms.sv
@@ -31,6 +31,11 @@
   localparam int GRADIENT_BITS = 5;
   localparam int STEP_BITS     = GRADIENT_BITS + 15;
 
+  // A shift above 12 moves a coefficient by more than one step in one
+  // update, so MU is clamped as it enters the delay line. The register
+  // reads back the written value.
+  localparam logic [3:0] MU_LIMIT = 4'd12;
+
   // With word t leaving the top at edge t, its window is captured at edge
   // t-8 and held in the FIR's window stage from t-7. Its error is in the
   // cancel register at t-2 and in the two sign registers at t-1 and t, so
@@ -80,7 +85,7 @@
   end
 
   always_ff @(posedge clk) begin
-    mu_delay[0] <= lms_mu;
+    mu_delay[0] <= (lms_mu > MU_LIMIT) ? MU_LIMIT : lms_mu;
     for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
       mu_delay[stage] <= mu_delay[stage-1];
     end
--- a/rtl/top_axi_regs.sv
+++ b/rtl/top_axi_regs.sv
@@ -74,7 +74,7 @@
   localparam logic [13:0] INDEX_PROBE_STATUS = 14'h0013;
   localparam logic [13:0] INDEX_LANE_STATUS  = 14'h0040;
 
-  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(WINDOWS), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(WINDOWS), 8'h03};
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
