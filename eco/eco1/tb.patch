--- a/tb/alunite_rc_scoreboard.sv
+++ b/tb/alunite_rc_scoreboard.sv
@@ -155,8 +155,9 @@
     return value;
   endfunction
 
+  // Symmetric from revision 0x02, so -256 never leaves a partition
   function automatic int error_sample(int sample, int estimate);
-    return clamp((64 * sample - estimate + 8) >>> 4, -256, 255);
+    return clamp((64 * sample - estimate + 8) >>> 4, -255, 255);
   endfunction
 
   function automatic int sign_of(int value);
@@ -818,7 +819,7 @@
                        word, lane, seen, e[seen], seen_sample(word, lane, seen), x[seen]));
       end
       for (int j = 0; j < sample_count; j++) begin
-        if (e[j] == 255 || e[j] == -256)
+        if (e[j] == 255 || e[j] == -255)
           saturated_samples++;
         error_power += longint'(e[j] * e[j]);
         sample_power += longint'(16 * x[j] * x[j]);
--- a/tb/alunite_rc_tb.sv
+++ b/tb/alunite_rc_tb.sv
@@ -45,6 +45,8 @@
   localparam logic [15:0] REG_LANE_STATUS  = 16'h0100;
   localparam logic [15:0] REG_PROFILE      = 16'h4000;
 
+  localparam logic [31:0] ID_VALUE         = {16'h414C, 8'(WINDOWS), 8'h02};
+
   // ------------------------------------------------------------------------
   // Ports of the design
   // ------------------------------------------------------------------------
@@ -208,6 +210,11 @@
   int           tx_gap_first [16];
   int           tx_gap_last  [16];
   bit           tx_vector;
+  int           tx_rail_first;
+  int           tx_rail_last;
+  int           rail_first;
+  int           rail_last;
+  int           rail_seen [LANES];
 
   logic [31:0]  vector_setup [16];
   logic [32:0]  vector_tx    [VECTOR_WORDS];
@@ -347,6 +354,8 @@
     logic [231:0] row;
     if (drive_known) begin
       n = index + drive_offset;
+      if (n >= 4 * rail_first && n < 4 * rail_last + 4)
+        return -64;
       if (source_mode == SOURCE_VECTOR && n >= 4 * vector_first && n < 4 * vector_end) begin
         row = vector_lane[(n >> 2) - vector_first];
         return int'($signed(row[28 * lane + 7 * (n & 3) +: 7]));
@@ -489,6 +498,8 @@
     for (int i = 0; i < tx_gap_count; i++)
       if (edge_number >= tx_gap_first[i] && edge_number <= tx_gap_last[i])
         valid = 0;
+    if (edge_number >= tx_rail_first && edge_number <= tx_rail_last)
+      data = 32'hAAAA_AAAA;
     if (tx_vector && edge_number >= 0 && edge_number < vector_end) begin
       valid = vector_tx[edge_number][32];
       data = vector_tx[edge_number][31:0];
@@ -568,6 +579,15 @@
 
     if ((^out_valid) === 1'bx)
       fail("out_valid unknown");
+
+    // Output range, -255 to +255
+    for (int k = 0; k < lane_count; k++)
+      for (int j = 0; j < 4; j++)
+        if (out_valid[k] === 1'b1 && out_data[36 * k + 9 * j +: 9] === 9'h100)
+          fail($sformatf("lane %0d sample %0d carries -256", k, j));
+        else if (out_valid[k] === 1'b1 && out_data[36 * k + 9 * j +: 9] === 9'h101)
+          rail_seen[k]++;
+
     for (int k = 0; k < lane_count; k++) begin
       if (keep_valid[k] && out_valid[k] !== 1'b1)
         fail($sformatf("lane %0d dropped out_valid", k));
@@ -1072,7 +1092,7 @@
   endtask
 
   task automatic check_reset_values();
-    read_expect(REG_ID, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
+    read_expect(REG_ID, ID_VALUE, '1);
     read_expect(REG_CTRL, 0, '1);
     read_expect(REG_MU, 0, '1);
     read_expect(REG_TAP_SELECT, 0, '1);
@@ -1322,9 +1342,9 @@
     int          accepted;
     int          other;
 
-    read_expect(REG_ID + 16'd3, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
+    read_expect(REG_ID + 16'd3, ID_VALUE, '1);
     write(REG_ID, 32'hFFFF_FFFF);
-    read_expect(REG_ID, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
+    read_expect(REG_ID, ID_VALUE, '1);
     write(REG_STATUS, 32'hFFFF_FFFF);
     write(REG_TAP_VALUE, 32'hFFFF_FFFF);
     write(REG_PROFILE, 32'hFFFF_FFFF);
@@ -1557,7 +1577,7 @@
     join
     axi_hold = 0;
     check_reset_accept("the core reset", write_edge, read_edge);
-    if (response !== OKAY || read_response !== OKAY || identity !== {16'h414C, 8'(WINDOWS), 8'h01})
+    if (response !== OKAY || read_response !== OKAY || identity !== ID_VALUE)
       fail($sformatf("first requests after the core reset: %b %b %h", response, read_response,
                      identity));
     write(REG_WIN_DELAY + 16'd4, 663);
@@ -1680,7 +1700,7 @@
       join
       axi_hold = 0;
       check_reset_accept("all resets", write_edge, read_edge);
-      if (identity !== {16'h414C, 8'(WINDOWS), 8'h01})
+      if (identity !== ID_VALUE)
         fail($sformatf("ID after all resets read %h", identity));
       read_expect(REG_PROBE_STATUS, 0, 32'h3);
       read_expect(REG_CTRL, 0, '1);
@@ -2175,6 +2195,79 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Run: canceled output at the negative rail
+  // ------------------------------------------------------------------------
+  // Lanes at -64 take the difference below -255, first with zero taps and
+  // then against an estimate of all +3 symbols with converged positive taps.
+  task automatic run_negative_rail();
+    int         rail_delay = 40;
+    int         zero_words = 8;
+    int         deep_words = 24;
+    int         target;
+    int         first;
+    int         seen_before [LANES];
+    logic [7:0] error_lanes;
+
+    source_mode = SOURCE_REFLECT;
+    set_reflection(0, rail_delay, 0);
+    for (int k = 0; k < lane_count; k++)
+      for (int q = 0; q < 4; q++) begin
+        reflection_weight[k][0][0][q] = 3;
+        reflection_weight[k][0][1][q] = random_range(0, 1);
+      end
+    for (int k = 0; k < lane_count; k++) begin
+      lane_skew[k] = random_range(0, 32);
+      lane_phase[k] = random_real() * period;
+    end
+    power_on();
+    set_windows(rail_delay, 4000, 4000, 4000);
+    write(REG_MU, 14);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+
+    // Zero taps, where -64 scales to half a code below -255
+    first = cycle - r_cycle + 100;
+    drive_rail(first, first + zero_words - 1, rail_delay, 0);
+    wait_word(first + zero_words + LAG + 2);
+    for (int k = 0; k < lane_count; k++)
+      if (rail_seen[k] < 4 * zero_words)
+        fail($sformatf("lane %0d at -255 on %0d samples with zero taps, expected %0d", k,
+                       rail_seen[k], 4 * zero_words));
+
+    // Converged taps on symbols all at +3, an estimate of 2,300 or more
+    write(REG_CTRL, 1);
+    residual(first + 500, first + 699);
+    for (int k = 0; k < lane_count; k++)
+      seen_before[k] = rail_seen[k];
+    first = cycle - r_cycle + 100;
+    drive_rail(first, first + deep_words - 1, rail_delay, 1);
+    wait_word(first + deep_words + LAG + 2);
+    for (int k = 0; k < lane_count; k++)
+      if (rail_seen[k] - seen_before[k] < 4 * deep_words)
+        fail($sformatf("lane %0d at -255 on %0d samples against the estimate, expected %0d", k,
+                       rail_seen[k] - seen_before[k], 4 * deep_words));
+
+    // Taps after the railed updates, and the revision
+    tap_readback(2, 1);
+    tap_readback(5, 6);
+    read_expect(REG_ID, ID_VALUE, '1);
+    wait_cycles(300);
+    note($sformatf("samples at -255 by lane %0d %0d %0d %0d %0d %0d %0d %0d", rail_seen[0],
+                   rail_seen[1], rail_seen[2], rail_seen[3], rail_seen[4], rail_seen[5],
+                   rail_seen[6], rail_seen[7]));
+    note($sformatf("%0d saturated output samples", score.saturated_samples));
+  endtask
+
+  function automatic void drive_rail(int first, int last, int window_delay, bit symbols);
+    rail_first = first;
+    rail_last = last;
+    if (symbols) begin
+      tx_rail_first = (4 * first - 129 - window_delay) >>> 2;
+      tx_rail_last = (4 * last - 125 - window_delay) >>> 2;
+    end
+  endfunction
+
+  // ------------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------------
   initial begin : main
@@ -2218,6 +2311,12 @@
     reflection_count = 0;
     tx_gap_count = 0;
     tx_vector = 0;
+    tx_rail_first = 0;
+    tx_rail_last = -1;
+    rail_first = 0;
+    rail_last = -1;
+    for (int k = 0; k < lane_count; k++)
+      rail_seen[k] = 0;
     vector_check = 0;
     vector_errors = 0;
     vector_samples = 0;
@@ -2244,6 +2343,7 @@
       "probe":    run_probe();
       "delays":   run_delays();
       "drift":    run_drift();
+      "negative_rail": run_negative_rail();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     if (epoch_live)
