--- a/tb/alunite_rc_scoreboard.sv
+++ b/tb/alunite_rc_scoreboard.sv
@@ -26,6 +26,7 @@
   localparam int REPORT_LIMIT  = 24;
   localparam int EARLIEST_EDGE = 4;
   localparam int LATENCY_REACH = 280;
+  localparam int STEP_LIMIT    = 12;
 
   localparam int EVENT_LMS     = 0;
   localparam int EVENT_MU      = 1;
@@ -730,6 +731,7 @@
     int         alternative_e [4];
     int         seen;
     int         g;
+    int         step_shift;
     levels_t    levels;
 
     if (!seen_has(word)) begin
@@ -825,10 +827,13 @@
         sample_power += longint'(16 * x[j] * x[j]);
       end
 
-      // Sign-error update, in force ten words later
+      // Sign-error update, in force ten words later. From revision 0x03 a
+      // MU above 12 steps as 12, so that one update stays below one
+      // coefficient step.
       slot = word % LMS_LOOP;
       if (slot < 0)
         slot += LMS_LOOP;
+      step_shift = clamp(mu, 0, STEP_LIMIT);
       if (lms_enable != 0) begin
         if (ambiguous)
           fail($sformatf("word %0d: LMS update on a history restart, which is not decided", word));
@@ -842,7 +847,7 @@
               g = 0;
               for (int j = 0; j < sample_count; j++)
                 g += sign_of(e[j]) * levels[w][k][q][j];
-              pending[lane][slot][8 * w + 4 * k + q] = g * (1 << mu);
+              pending[lane][slot][8 * w + 4 * k + q] = g * (1 << step_shift);
             end
         end
         pending_word[lane][slot] = word;
--- a/tb/alunite_rc_tb.sv
+++ b/tb/alunite_rc_tb.sv
@@ -45,7 +45,7 @@
   localparam logic [15:0] REG_LANE_STATUS  = 16'h0100;
   localparam logic [15:0] REG_PROFILE      = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE         = {16'h414C, 8'(WINDOWS), 8'h02};
+  localparam logic [31:0] ID_VALUE         = {16'h414C, 8'(WINDOWS), 8'h03};
 
   // ------------------------------------------------------------------------
   // Ports of the design
@@ -2268,6 +2268,70 @@
   endfunction
 
   // ------------------------------------------------------------------------
+  // Run: step shift above 12
+  // ------------------------------------------------------------------------
+  // MU crosses 12 both ways while the taps adapt to two reflections. Values
+  // 13 to 15 read back as written and step as 12, so the taps and the
+  // output follow the scoreboard at 12 from the word where the write acts.
+  task automatic run_step_clamp();
+    int         shifts [5] = '{10, 13, 15, 11, 14};
+    int         phase_words = 240;
+    int         target;
+    int         accepted;
+    int         moved;
+    int         moved_total;
+    int         start_taps [LANES][TAPS];
+    logic [7:0] error_lanes;
+
+    source_mode = SOURCE_REFLECT;
+    set_reflection(0, 24, 3);
+    set_reflection(1, 530, 2);
+    for (int k = 0; k < lane_count; k++) begin
+      lane_skew[k] = random_range(0, 32);
+      lane_phase[k] = random_real() * period;
+    end
+    power_on();
+    set_windows(24, 530, 1100, 2900);
+    write(REG_MU, shifts[0]);
+    write(REG_CTRL, 1);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+
+    // One phase for each MU, taps read back under LMS
+    for (int i = 0; i < 5; i++) begin
+      write_strobe(REG_MU, shifts[i], 4'hF, accepted);
+      read_expect(REG_MU, shifts[i], '1);
+      wait_word(accepted + CONFIG_TO_OUT + LAG + 1);
+      start_taps = score.acc;
+      tap_readback(i, 8 * (i % WINDOWS) + i);
+      tap_readback(7 - i, 8 * ((i + 1) % WINDOWS) + 4 + i);
+      wait_word(accepted + CONFIG_TO_OUT + LAG + 1 + phase_words);
+
+      // Every lane moves a coefficient in each phase
+      moved_total = 0;
+      for (int k = 0; k < lane_count; k++) begin
+        moved = 0;
+        for (int t = 0; t < TAPS; t++)
+          if (score.coefficient(score.acc[k][t]) != score.coefficient(start_taps[k][t]))
+            moved++;
+        if (moved == 0)
+          fail($sformatf("lane %0d moved no coefficient at MU %0d", k, shifts[i]));
+        moved_total += moved;
+      end
+      note($sformatf("MU %0d: %0d of %0d coefficients moved", shifts[i], moved_total,
+                     lane_count * TAPS));
+    end
+
+    // Held taps, MU as written, and the revision
+    write(REG_CTRL, 0);
+    wait_cycles(40);
+    for (int k = 0; k < lane_count; k++)
+      tap_readback(k, (5 * k + 2) % TAPS);
+    read_expect(REG_MU, shifts[4], '1);
+    read_expect(REG_ID, ID_VALUE, '1);
+  endtask
+
+  // ------------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------------
   initial begin : main
@@ -2344,6 +2408,7 @@
       "delays":   run_delays();
       "drift":    run_drift();
       "negative_rail": run_negative_rail();
+      "step_clamp": run_step_clamp();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     if (epoch_live)
