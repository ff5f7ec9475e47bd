--- a/rtl/lane_cancel.sv
+++ b/rtl/lane_cancel.sv
@@ -24,7 +24,8 @@
   localparam int QUOTIENT_BITS   = DIFFERENCE_BITS - 4;
 
   localparam logic signed [OUT_BITS-1:0] HIGHEST = {1'b0, {(OUT_BITS-1){1'b1}}};
-  localparam logic signed [OUT_BITS-1:0] LOWEST  = {1'b1, {(OUT_BITS-1){1'b0}}};
+  // Symmetric range, so the most negative code never leaves the partition
+  localparam logic signed [OUT_BITS-1:0] LOWEST  = {1'b1, {(OUT_BITS-2){1'b0}}, 1'b1};
 
   logic signed [OUT_BITS-1:0] error_next [4];
 
--- a/rtl/top_axi_regs.sv
+++ b/rtl/top_axi_regs.sv
@@ -74,7 +74,7 @@
   localparam logic [13:0] INDEX_PROBE_STATUS = 14'h0013;
   localparam logic [13:0] INDEX_LANE_STATUS  = 14'h0040;
 
-  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(WINDOWS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(WINDOWS), 8'h02};
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
