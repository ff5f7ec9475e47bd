--- a/tb/alunite_rc_tb.sv
+++ b/tb/alunite_rc_tb.sv
@@ -267,6 +267,8 @@
   bit           flush_request;
   bit           reset_acted;
   real          watchdog;
+  bit           test_mode_live = 1'b0;
+  int           cfg_edges;
 
   // ------------------------------------------------------------------------
   // Reporting
@@ -466,19 +468,22 @@
     end
   end
 
-  always @(posedge axi_aclk)
+  always @(posedge axi_aclk) begin
     last_cfg_cycle = cycle;
+    cfg_edges++;
+  end
 
   // ------------------------------------------------------------------------
   // Scan controls
   // ------------------------------------------------------------------------
   // scan_en is timed as a static input in functional mode, with no hold
-  // relation to any clock, so every run holds it and test_mode low from
-  // time zero to the end. Both are set low at their declarations, so that
-  // the first check does not meet an unset value.
+  // relation to any clock, so every run holds it low from time zero to the
+  // end, and test_mode too, but for the test_mode run. Both are set low at
+  // their declarations, so that the first check does not meet an unset
+  // value.
   initial begin : scan_static
     forever begin
-      assert (scan_en === 1'b0 && test_mode === 1'b0)
+      assert (scan_en === 1'b0 && (test_mode === 1'b0 || test_mode_live))
         else fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en,
                             test_mode));
       @(scan_en or test_mode);
@@ -2332,6 +2337,84 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Run: test mode with the lane clocks running
+  // ------------------------------------------------------------------------
+  // In test mode every clock root takes scan_clk, so each lane writes one
+  // word and the core reads one word a scan_clk cycle, whatever the lane
+  // clocks do. They keep running here, and no buffer flag may rise. The
+  // output is not checked meanwhile, since the core runs at the scan rate
+  // on words of no meaning, and a core reset brings the block back.
+  task automatic run_test_mode();
+    int          scan_cycles = 40;
+    int          edges;
+    int          target;
+    int          accepted;
+    logic [31:0] data;
+    logic [7:0]  error_lanes;
+
+    source_mode = SOURCE_REFLECT;
+    set_reflection(0, 30, 3);
+    set_reflection(1, 650, 2);
+    for (int k = 0; k < lane_count; k++) begin
+      lane_skew[k] = random_range(0, 32);
+      lane_phase[k] = random_real() * period;
+    end
+    power_on();
+    set_windows(30, 650, 1700, 3300);
+    write(REG_MU, 12);
+    write(REG_CTRL, 1);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+    residual(cycle - r_cycle, cycle - r_cycle + 199);
+    for (int k = 0; k < lane_count; k++)
+      read_expect(REG_LANE_STATUS + 16'(4 * k), 32'h0001_8000, 32'h001F_8000);
+
+    // Entered and left while scan_clk is low, so that no root gets a
+    // short pulse
+    flush_score();
+    epoch_live = 0;
+    drive_known = 0;
+    keep_valid = 8'h00;
+    test_mode_live = 1;
+    @(negedge scan_clk);
+    #(0.25 * scan_period);
+    test_mode = 1;
+    cfg_edges = 0;
+    repeat (scan_cycles) @(posedge scan_clk);
+    @(negedge scan_clk);
+    #(0.25 * scan_period);
+    edges = cfg_edges;
+    test_mode = 0;
+    test_mode_live = 0;
+    note($sformatf("%0d axi_aclk edges in %0d scan_clk cycles of test mode", edges, scan_cycles));
+    if (edges != scan_cycles)
+      fail($sformatf("axi_aclk rose %0d times in %0d scan_clk cycles of test mode", edges,
+                     scan_cycles));
+
+    // Buffer flags after test mode
+    wait_cycles(20);
+    for (int k = 0; k < lane_count; k++) begin
+      read(REG_LANE_STATUS + 16'(4 * k), data, accepted);
+      note($sformatf("lane %0d status %h after test mode", k, data));
+      if (data[18:16] !== 3'b001)
+        fail($sformatf("lane %0d status %h after test mode, active with no buffer flag expected",
+                       k, data));
+    end
+
+    // Back to function by a core reset
+    core_reset(16);
+    set_windows(30, 650, 1700, 3300);
+    write(REG_MU, 12);
+    write(REG_CTRL, 1);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+    for (int k = 0; k < lane_count; k++)
+      read_expect(REG_LANE_STATUS + 16'(4 * k), 32'h0001_8000, 32'h001F_8000);
+    residual(cycle - r_cycle, cycle - r_cycle + 299);
+    read_expect(REG_ID, ID_VALUE, '1);
+  endtask
+
+  // ------------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------------
   initial begin : main
@@ -2409,6 +2492,7 @@
       "drift":    run_drift();
       "negative_rail": run_negative_rail();
       "step_clamp": run_step_clamp();
+      "test_mode": run_test_mode();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     if (epoch_live)
