--- a/rtl/lane_elastic_buffer.sv
+++ b/rtl/lane_elastic_buffer.sv
@@ -9,6 +9,7 @@
   input  logic                 lane_clk,
   input  logic                 write_reset_n,
   input  logic [WORD_BITS-1:0] write_word,
+  input  logic                 test_enable,
   input  logic                 core_clk,
   input  logic                 reset_n,
   input  logic                 lane_active,
@@ -22,7 +23,8 @@
   localparam logic [3:0] START_FILL = 4'd2;
   localparam logic [3:0] HIGH_FILL  = 4'd5;
 
-  logic [WORD_BITS-1:0] storage [DEPTH];
+  // Packed, since words on clocks of their own make no memory
+  logic [DEPTH-1:0][WORD_BITS-1:0] storage;
   logic [3:0]           write_pointer;
   logic [3:0]           write_next;
   logic [3:0]           write_gray;
@@ -52,9 +54,21 @@
     end
   end
 
-  always_ff @(posedge lane_clk) begin
-    if (write_reset_n) begin
-      storage[write_pointer[2:0]] <= write_word;
+  // Each word has a clock gate of its own, open in the cycle that writes it.
+  // The gates are placed here because the bound on the words' read paths
+  // keeps synthesis from gating them.
+  for (genvar word = 0; word < DEPTH; word++) begin : g_word
+    logic word_clk;
+
+    cell_clock_gate u_gate (
+      .clk         (lane_clk),
+      .enable      (write_reset_n && write_pointer[2:0] == 3'(word)),
+      .test_enable (test_enable),
+      .clk_gated   (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      storage[word] <= write_word;
     end
   end
 
--- a/rtl/lane_tap.sv
+++ b/rtl/lane_tap.sv
@@ -60,7 +60,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n || clear) begin
       accumulator <= '0;
-    end else begin
+    end else if (step != '0) begin
       accumulator <= saturated;
     end
   end
--- a/rtl/rc_lane.sv
+++ b/rtl/rc_lane.sv
@@ -153,6 +153,7 @@
     .lane_clk      (lane_clk),
     .write_reset_n (write_reset_n),
     .write_word    (lane_word),
+    .test_enable   (scan_en),
     .core_clk      (core_clk),
     .reset_n       (reset_n),
     .lane_active   (active),
--- a/rtl/sram_history.sv
+++ b/rtl/sram_history.sv
@@ -12,8 +12,20 @@
   output logic [63:0] read_data
 );
 
+  logic ram_clk;
+
+  // The macro draws its clock power on every edge, enabled or not, so its
+  // clock stops in the cycles that neither read nor write it. The flow
+  // joins the test enable to scan_en.
+  cell_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .clk_gated   (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/sram_profile.sv
+++ b/rtl/sram_profile.sv
@@ -12,8 +12,20 @@
   output logic [127:0] read_data
 );
 
+  logic ram_clk;
+
+  // The macro draws its clock power on every edge, enabled or not, so its
+  // clock stops in the cycles that neither read nor write it. The flow
+  // joins the test enable to scan_en.
+  cell_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (1'b0),
+    .clk_gated   (ram_clk)
+  );
+
   fakeram_256x128 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
