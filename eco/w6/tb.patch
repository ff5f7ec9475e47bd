--- a/tb/alunite_rc_tb.sv
+++ b/tb/alunite_rc_tb.sv
@@ -215,6 +215,7 @@
   int           rail_first;
   int           rail_last;
   int           rail_seen [LANES];
+  int           delay_in_force [WINDOWS];
 
   logic [31:0]  vector_setup [16];
   logic [32:0]  vector_tx    [VECTOR_WORDS];
@@ -267,6 +268,8 @@
   bit           flush_request;
   bit           reset_acted;
   real          watchdog;
+  bit           test_mode_live = 1'b0;
+  int           cfg_edges;
 
   // ------------------------------------------------------------------------
   // Reporting
@@ -466,19 +469,22 @@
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
@@ -1332,11 +1338,13 @@
   // Register map behaviour
   // ------------------------------------------------------------------------
   task automatic check_registers();
-    logic [15:0] unmapped [12] = '{16'h001C, 16'h0030, 16'h003C, 16'h0050, 16'h00FC, 16'h0120,
+    // Six windows map WIN_DELAY up to 0x0034, so 0x0038 stands for the
+    // unmapped gap of the window block.
+    logic [15:0] unmapped [12] = '{16'h001C, 16'h0038, 16'h003C, 16'h0050, 16'h00FC, 16'h0120,
                                   16'h0200, 16'h2000, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
-    logic [15:0] rw [9] = '{REG_CTRL, REG_MU, REG_TAP_SELECT, REG_WIN_DELAY, REG_WIN_DELAY + 16'd4,
-                            REG_WIN_DELAY + 16'd8, REG_WIN_DELAY + 16'd12, REG_PROBE_START,
-                            REG_PROBE_COUNT};
+    logic [15:0] rw [11] = '{REG_CTRL, REG_MU, REG_TAP_SELECT, REG_WIN_DELAY, REG_WIN_DELAY + 16'd4,
+                             REG_WIN_DELAY + 16'd8, REG_WIN_DELAY + 16'd12, REG_WIN_DELAY + 16'd16,
+                             REG_WIN_DELAY + 16'd20, REG_PROBE_START, REG_PROBE_COUNT};
     logic [31:0] data;
     logic [1:0]  response;
     int          accepted;
@@ -1351,10 +1359,10 @@
 
     // Reserved bits read zero, pulses read zero
     write(REG_CTRL, 32'hFFFF_FFF9);
-    for (int i = 1; i < 9; i++)
+    for (int i = 1; i < 11; i++)
       write(rw[i], 32'hFFFF_FFFF);
     write(REG_PROBE_CTRL, 32'hFFFF_FFFE);
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 11; i++)
       read_shadow(rw[i]);
     read_expect(REG_PROBE_CTRL, 32'h000F_0F00, '1);
     write(REG_PROBE_CTRL, 0);
@@ -1364,7 +1372,7 @@
     write_strobe(REG_TAP_SELECT, 32'h0000_1502, 4'b0010, accepted);
     write_strobe(REG_MU, 32'h0000_0003, 4'b1110, accepted);
     write_strobe(REG_PROBE_COUNT, 32'h0000_0000, 4'b0010, accepted);
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 11; i++)
       read_shadow(rw[i]);
 
     // Unmapped addresses
@@ -1376,7 +1384,7 @@
       if (response !== SLVERR)
         fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
     end
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 11; i++)
       read_shadow(rw[i]);
 
     // A read and a write of one register at the same edge. The read starts
@@ -1423,10 +1431,10 @@
         axi_bready = 1;
       end
     join
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 11; i++)
       read_shadow(rw[i]);
 
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 11; i++)
       write(rw[i], 0);
   endtask
 
@@ -2304,7 +2312,8 @@
       wait_word(accepted + CONFIG_TO_OUT + LAG + 1);
       start_taps = score.acc;
       tap_readback(i, 8 * (i % WINDOWS) + i);
-      tap_readback(7 - i, 8 * ((i + 1) % WINDOWS) + 4 + i);
+      // Six windows have no tap 48, where the fifth read would land
+      tap_readback(7 - i, (8 * ((i + 1) % WINDOWS) + 4 + i) % TAPS);
       wait_word(accepted + CONFIG_TO_OUT + LAG + 1 + phase_words);
 
       // Every lane moves a coefficient in each phase
@@ -2332,6 +2341,419 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Run: windows 4 and 5 of six
+  // ------------------------------------------------------------------------
+  // Both reflections lie at the delays of windows 4 and 5, and windows 0 to
+  // 3 sit where no reflection is. LMS is off for the readback and the
+  // WIN_DELAY writes, so that the taps are known exactly and each word
+  // around an outage depends only on the timing of its own window.
+  task automatic run_upper_windows();
+    int          delays [6] = '{90, 760, 1480, 3020, 2210, 3890};
+    int          moved_delay = 3995;
+    int          target;
+    int          accepted;
+    int          aligned_word;
+    int          settled;
+    int          differing;
+    real         start_figure;
+    real         converged_figure;
+    real         moved_figure;
+    real         restored_figure;
+    logic [31:0] data;
+    logic [7:0]  error_lanes;
+
+    if (WINDOWS != 6) begin
+      fail($sformatf("upper_windows runs at six windows, the bench has %0d", WINDOWS));
+      return;
+    end
+    source_mode = SOURCE_REFLECT;
+    set_reflection(0, delays[4], 3);
+    set_reflection(1, delays[5], 3);
+    for (int k = 0; k < lane_count; k++) begin
+      lane_skew[k] = random_range(0, 32);
+      lane_phase[k] = random_real() * period;
+    end
+    power_on();
+    for (int w = 0; w < WINDOWS; w++) begin
+      write(REG_WIN_DELAY + 16'(4 * w), delays[w]);
+      delay_in_force[w] = delays[w];
+    end
+    for (int w = 4; w < WINDOWS; w++)
+      read_expect(REG_WIN_DELAY + 16'(4 * w), delays[w], '1);
+    write(REG_MU, 12);
+    write(REG_CTRL, 1);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+
+    // Cancelation by the upper windows alone
+    aligned_word = cycle - r_cycle;
+    residual_figure(aligned_word, aligned_word + 255, start_figure);
+    residual_figure(aligned_word + 1800, aligned_word + 2055, converged_figure);
+    $display("FIGURE upper_windows_start_db %0.1f", start_figure);
+    $display("FIGURE upper_windows_converged_db %0.1f", converged_figure);
+    if (converged_figure - start_figure < 10.0)
+      fail($sformatf("output power fell by %0.1f dB as the taps converged, 10 dB expected",
+                     converged_figure - start_figure));
+
+    // Taps of windows 4 and 5 on every lane, held
+    write_strobe(REG_CTRL, 0, 4'hF, accepted);
+    wait_word(accepted + CONFIG_TO_OUT + LMS_LOOP + LAG + 2);
+    for (int w = 4; w < 6; w++) begin
+      differing = 0;
+      for (int index = 8 * w; index < 8 * w + 8; index++)
+        for (int k = 0; k < lane_count; k++) begin
+          held_readback(k, index, data);
+          if (data !== 32'(score.acc[k][index])) begin
+            differing++;
+            if (differing <= 3)
+              note($sformatf("lane %0d tap %0d reads %0d, the scoreboard holds %0d", k, index,
+                             $signed(data), score.acc[k][index]));
+          end
+        end
+      if (differing != 0)
+        fail($sformatf("window %0d: %0d of %0d tap reads differ from the scoreboard", w,
+                       differing, 8 * lane_count));
+    end
+
+    // One index past the last window reads zero
+    held_readback(3, 48, data);
+    if (data !== 32'h0)
+      fail($sformatf("lane 3 tap 48 reads %h", data));
+
+    // Window 4 rewritten with its own delay, window 5 moved and back
+    delay_write(4, delays[4], settled);
+    delay_write(5, moved_delay, settled);
+    residual_figure(settled, settled + 199, moved_figure);
+    delay_write(5, delays[5], settled);
+    residual_figure(settled, settled + 199, restored_figure);
+    $display("FIGURE upper_windows_moved_db %0.1f", moved_figure);
+    $display("FIGURE upper_windows_restored_db %0.1f", restored_figure);
+    if (moved_figure > converged_figure - 10.0 || restored_figure < converged_figure - 1.0)
+      fail($sformatf("window 5 away and back gives %0.1f and %0.1f dB, converged %0.1f dB",
+                     moved_figure, restored_figure, converged_figure));
+
+    // Window 4 out while LMS runs, so its taps hold and the others adapt
+    write(REG_CTRL, 1);
+    write_strobe(REG_WIN_DELAY + 16'd16, delays[4], 4'hF, accepted);
+    wait_word(accepted + CONFIG_TO_OUT + 32 + 64);
+    tap_readback(6, 37);
+    tap_readback(1, 44);
+    read_expect(REG_ID, 32'h414C_0603, '1);
+
+    left_windows();
+  endtask
+
+  // Software of the four-window part writes WIN_DELAY 0 to 3 alone, here
+  // with window 0 at delay 0. Windows 4 and 5 keep their reset delay of 0,
+  // so they read the symbols of window 0, take its updates and add to its
+  // estimate, until a delay above 3999 takes them out.
+  task automatic left_windows();
+    int          delays [4] = '{0, 760, 1480, 3020};
+    int          shown [3] = '{0, 4, 5};
+    int          ends [2] = '{4000, 4095};
+    int          target;
+    int          accepted;
+    int          outage_end;
+    int          first;
+    int          last;
+    int          index;
+    int          moved;
+    int          unequal;
+    int          present;
+    int          absent [2];
+    int          held_taps [LANES][TAPS];
+    logic [31:0] data;
+    logic [7:0]  error_lanes;
+
+    assert_core();
+    set_reflection(0, 0, 3);
+    set_reflection(1, delays[1], 2);
+    wait_cycles(20);
+    release_core(0.3 * period);
+    check_reset_values();
+    for (int w = 0; w < WINDOWS; w++)
+      delay_in_force[w] = 0;
+    for (int w = 0; w < 4; w++) begin
+      write_strobe(REG_WIN_DELAY + 16'(4 * w), delays[w], 4'hF, accepted);
+      delay_in_force[w] = delays[w];
+      if (w == 0)
+        outage_end = accepted + CONFIG_TO_OUT + 32;
+    end
+    write(REG_MU, 11);
+    wait_aligned(8'hFF, 400);
+    check_alignment(1, 0, target, error_lanes);
+
+    // LMS from the end of the outage of window 0, then held
+    wait_word(outage_end);
+    write(REG_CTRL, 1);
+    wait_word(cycle - r_cycle + 500);
+    write_strobe(REG_CTRL, 0, 4'hF, accepted);
+    wait_word(accepted + CONFIG_TO_OUT + LMS_LOOP + LAG + 2);
+
+    // Windows 0, 4 and 5 hold the same taps on every lane
+    moved = 0;
+    unequal = 0;
+    for (int k = 0; k < lane_count; k++)
+      for (int t = 0; t < 8; t++) begin
+        if (score.acc[k][t] != 0)
+          moved++;
+        if (score.acc[k][32 + t] != score.acc[k][t] || score.acc[k][40 + t] != score.acc[k][t])
+          unequal++;
+      end
+    note($sformatf("left windows: %0d of %0d taps of window 0 moved, %0d unlike windows 4 and 5",
+                   moved, 8 * lane_count, unequal));
+    if (moved == 0 || unequal != 0)
+      fail($sformatf("left windows: %0d taps of window 0 moved, %0d unlike windows 4 and 5", moved,
+                     unequal));
+    for (int k = 0; k < lane_count; k++)
+      for (int i = 0; i < 3; i++) begin
+        index = 8 * shown[i] + (k + i) % 8;
+        held_readback(k, index, data);
+        if (data !== 32'(score.acc[k][index]))
+          fail($sformatf("left windows: lane %0d tap %0d reads %0d, the scoreboard holds %0d", k,
+                         index, $signed(data), score.acc[k][index]));
+      end
+
+    // Each output sample follows all six windows, and leaving window 4 or
+    // 5 out of the estimate changes some
+    first = cycle - r_cycle + 2;
+    last = first + 39;
+    wait_word(last + 2);
+    present = differing_samples(4, 0, 0, last + 1, last + 1, first, last);
+    absent[0] = differing_samples(4, 0, DELAY_MAX + 1, first, last + 1, first, last);
+    absent[1] = differing_samples(5, 0, DELAY_MAX + 1, first, last + 1, first, last);
+    note($sformatf("left windows: words %0d to %0d differ in %0d samples, in %0d without window 4",
+                   first, last, present, absent[0]));
+    note($sformatf("left windows: words %0d to %0d differ in %0d samples without window 5", first,
+                   last, absent[1]));
+    if (present != 0 || absent[0] == 0 || absent[1] == 0)
+      fail($sformatf("left windows: %0d samples differ, %0d and %0d with window 4 or 5 left out",
+                     present, absent[0], absent[1]));
+
+    // Windows 4 and 5 written out of range hold while window 0 adapts
+    write(REG_WIN_DELAY + 16'd16, ends[0]);
+    write_strobe(REG_WIN_DELAY + 16'd20, ends[1], 4'hF, accepted);
+    delay_in_force[4] = ends[0];
+    delay_in_force[5] = ends[1];
+    wait_word(accepted + CONFIG_TO_OUT + 32);
+    held_taps = score.acc;
+    write(REG_CTRL, 1);
+    wait_word(cycle - r_cycle + 300);
+    moved = 0;
+    unequal = 0;
+    for (int k = 0; k < lane_count; k++)
+      for (int t = 0; t < 8; t++) begin
+        if (score.acc[k][t] != held_taps[k][t])
+          moved++;
+        if (score.acc[k][32 + t] != held_taps[k][32 + t]
+            || score.acc[k][40 + t] != held_taps[k][40 + t])
+          unequal++;
+      end
+    if (moved == 0 || unequal != 0)
+      fail($sformatf("windows 4 and 5 out: %0d taps of window 0 moved, %0d of windows 4 and 5",
+                     moved, unequal));
+    for (int k = 0; k < lane_count; k++) begin
+      index = 32 + (3 * k) % 16;
+      held_readback(k, index, data);
+      if (data !== 32'(held_taps[k][index]))
+        fail($sformatf("windows 4 and 5 out: lane %0d tap %0d reads %0d, held at %0d", k, index,
+                       $signed(data), held_taps[k][index]));
+    end
+    read_expect(REG_WIN_DELAY + 16'd16, ends[0], '1);
+    read_expect(REG_WIN_DELAY + 16'd20, ends[1], '1);
+  endtask
+
+  // Power of the output below the scaled samples over words first to last.
+  // The figure is taken from out_data itself, since the scoreboard's power
+  // sums hold its own expected errors.
+  task automatic residual_figure(int first, int last, output real figure);
+    longint output_power;
+    longint sample_power;
+    int     e;
+    int     x;
+    output_power = 0;
+    sample_power = 0;
+    for (int word = first; word <= last; word++) begin
+      wait_word(word + 1);
+      for (int k = 0; k < lane_count; k++)
+        for (int j = 0; j < score.sample_count; j++) begin
+          e = score.seen_sample(word, k, j);
+          if (!score.sample_at(k, 4 * word + j - score.offset[k], x))
+            fail($sformatf("word %0d lane %0d: no sample for the residual", word, k));
+          output_power += longint'(e * e);
+          sample_power += longint'(16 * x * x);
+        end
+    end
+    figure = 10.0 * $ln(real'(sample_power) / real'(output_power + 1)) / $ln(10.0);
+  endtask
+
+  // TAP_VALUE 8 cfg_clk cycles after the TAP_SELECT write
+  task automatic held_readback(int lane, int index, output logic [31:0] data);
+    int selected;
+    int accepted;
+    write_strobe(REG_TAP_SELECT, {18'd0, 6'(index), 5'd0, 3'(lane)}, 4'hF, selected);
+    wait_word(selected + 16);
+    read(REG_TAP_VALUE, data, accepted);
+  endtask
+
+  // A WIN_DELAY write with the taps held. The words around the outage must
+  // follow the stated timing, and every timing a word off, or the old delay
+  // kept, must differ from the output in some sample. Otherwise the run
+  // could not tell the two apart.
+  task automatic delay_write(int window, int new_delay, output int settled);
+    int old_delay;
+    int accepted;
+    int outage;
+    int first;
+    int last;
+    int timings;
+    int stated;
+    int off [5];
+    string timing [5] = '{"an outage a word early", "an outage a word late",
+                          "the new delay a word early", "the new delay a word late",
+                          "the old delay kept"};
+
+    old_delay = delay_in_force[window];
+    write_strobe(REG_WIN_DELAY + 16'(4 * window), new_delay, 4'hF, accepted);
+    outage = accepted + CONFIG_TO_OUT;
+    settled = outage + 32;
+    first = outage - 2;
+    last = settled + 1;
+    wait_word(last + 2);
+
+    stated = differing_samples(window, old_delay, new_delay, outage, settled, first, last);
+    if (stated != 0)
+      fail($sformatf("window %0d: %0d samples of words %0d to %0d differ from outage %0d to %0d",
+                     window, stated, first, last, outage, settled - 1));
+    off[0] = differing_samples(window, old_delay, new_delay, outage - 1, settled, first, last);
+    off[1] = differing_samples(window, old_delay, new_delay, outage + 1, settled, first, last);
+    off[2] = differing_samples(window, old_delay, new_delay, outage, settled - 1, first, last);
+    off[3] = differing_samples(window, old_delay, new_delay, outage, settled + 1, first, last);
+    off[4] = differing_samples(window, old_delay, old_delay, outage, settled, first, last);
+    timings = (new_delay == old_delay) ? 4 : 5;
+    for (int i = 0; i < timings; i++)
+      if (off[i] == 0)
+        fail($sformatf("window %0d: the output fits %s", window, timing[i]));
+    note($sformatf("window %0d from delay %0d to %0d: outage words %0d to %0d", window, old_delay,
+                   new_delay, outage, settled - 1));
+    note($sformatf("window %0d: a word off differs in %0d %0d %0d %0d samples, old delay in %0d",
+                   window, off[0], off[1], off[2], off[3], off[4]));
+    delay_in_force[window] = new_delay;
+    read_expect(REG_WIN_DELAY + 16'(4 * window), new_delay, '1);
+  endtask
+
+  // Samples of words first to last that differ from the output when the
+  // window is out from word outage and at new_delay from word settled. The
+  // taps must be held, since the scoreboard's taps stand for every word.
+  function automatic int differing_samples(int window, int old_delay, int new_delay, int outage,
+                                           int settled, int first, int last);
+    int count;
+    int window_delay;
+    int estimate;
+    int x;
+    count = 0;
+    for (int word = first; word <= last; word++)
+      for (int k = 0; k < lane_count; k++)
+        for (int j = 0; j < score.sample_count; j++) begin
+          estimate = 0;
+          for (int w = 0; w < score.window_count; w++) begin
+            window_delay = delay_in_force[w];
+            if (w == window)
+              window_delay = (word >= settled) ? new_delay
+                                               : ((word >= outage) ? DELAY_MAX + 1 : old_delay);
+            if (window_delay > DELAY_MAX)
+              continue;
+            for (int tap = 0; tap < score.tap_rows; tap++)
+              for (int q = 0; q < score.tributary_count; q++)
+                estimate += score.coefficient(score.acc[k][8 * w + 4 * tap + q])
+                            * score.symbol_level(4 * word + j - 128 - window_delay - tap, q);
+          end
+          if (!score.sample_at(k, 4 * word + j - score.offset[k], x)
+              || score.error_sample(x, estimate) != score.seen_sample(word, k, j))
+            count++;
+        end
+    return count;
+  endfunction
+
+  // ------------------------------------------------------------------------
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
@@ -2409,6 +2831,8 @@
       "drift":    run_drift();
       "negative_rail": run_negative_rail();
       "step_clamp": run_step_clamp();
+      "test_mode": run_test_mode();
+      "upper_windows": run_upper_windows();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     if (epoch_live)
