--- a/rtl/alunite_rc.sv
+++ b/rtl/alunite_rc.sv
@@ -113,6 +113,7 @@
   logic [3:0]               sweep_dwell_log2;
   logic [3:0]               sweep_shift;
   logic [7:0][2:0]          flag_clear;
+  logic                     flag_clear_toggle;
   logic                     profile_read_toggle;
   logic [10:0]              profile_read_index;
   logic [31:0]              profile_read_data;
@@ -169,6 +170,7 @@
     .sweep_dwell_log2         (sweep_dwell_log2),
     .sweep_shift              (sweep_shift),
     .flag_clear               (flag_clear),
+    .flag_clear_toggle        (flag_clear_toggle),
     .profile_read_toggle      (profile_read_toggle),
     .profile_read_index       (profile_read_index),
     .position                 (position),
@@ -748,6 +750,7 @@
     .probe_magnitude      (partition_probe_magnitude),
     .probe_ready          (partition_probe_ready),
     .flag_clear           (flag_clear),
+    .flag_clear_toggle    (flag_clear_toggle),
     .position             (position),
     .position_valid       (position_valid),
     .lane_aligned         (lane_aligned),
--- a/rtl/top_axi_regs.sv
+++ b/rtl/top_axi_regs.sv
@@ -38,6 +38,7 @@
   output logic [3:0]               sweep_dwell_log2,
   output logic [3:0]               sweep_shift,
   output logic [7:0][2:0]          flag_clear,
+  output logic                     flag_clear_toggle,
   output logic                     profile_read_toggle,
   output logic [10:0]              profile_read_index,
   input  logic [7:0][6:0]          position,
@@ -316,10 +317,12 @@
   // ------------------------------------------------------------------------
   // Lane flag clears
   // ------------------------------------------------------------------------
-  // A clear is held for one cfg cycle, two core cycles
+  // A clear is held for one cfg cycle, two core cycles. Its toggle marks
+  // the one core edge that applies it.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      flag_clear <= '0;
+      flag_clear        <= '0;
+      flag_clear_toggle <= 1'b0;
     end else begin
       for (int lane = 0; lane < 8; lane++) begin
         if (write_accept && is_lane(write_index) && write_index[2:0] == 3'(lane) && axi_wstrb[2]) begin
@@ -328,6 +331,9 @@
           flag_clear[lane] <= '0;
         end
       end
+      if (write_accept && is_lane(write_index) && axi_wstrb[2]) begin
+        flag_clear_toggle <= ~flag_clear_toggle;
+      end
     end
   end
 
--- a/rtl/top_lane_status.sv
+++ b/rtl/top_lane_status.sv
@@ -17,6 +17,7 @@
   input  logic [7:0][21:0] probe_magnitude,
   input  logic [7:0]       probe_ready,
   input  logic [7:0][2:0]  flag_clear,
+  input  logic             flag_clear_toggle,
   output logic [7:0][6:0]  position,
   output logic [7:0]       position_valid,
   output logic [7:0]       lane_aligned,
@@ -52,12 +53,26 @@
   // Sticky flags
   // ------------------------------------------------------------------------
   // Bits 0 to 2 are overflow, underflow and marker error, as in LANE_STATUS
-  // bits 17 to 19. A new pulse wins over a clear in the same cycle.
+  // bits 17 to 19. A clear written at a cfg edge takes only what a read at
+  // that edge returns. It is applied at the next core edge, once, and spares
+  // a flag that a pulse set at the write's own edge. A new pulse wins over
+  // a clear in the same cycle.
+  logic            clear_toggle_seen;
+  logic [7:0][2:0] pulse_seen;
+  logic [7:0][2:0] clear_now;
+
+  always_ff @(posedge clk) begin
+    clear_toggle_seen <= flag_clear_toggle;
+    pulse_seen        <= flag_pulse;
+  end
+
+  assign clear_now = (flag_clear_toggle != clear_toggle_seen) ? flag_clear & ~pulse_seen : '0;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       lane_flags <= '0;
     end else begin
-      lane_flags <= flag_pulse | (lane_flags & ~flag_clear);
+      lane_flags <= flag_pulse | (lane_flags & ~clear_now);
     end
   end
 
