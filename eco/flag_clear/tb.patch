--- a/tb/alunite_rc_tb.sv
+++ b/tb/alunite_rc_tb.sv
@@ -1808,6 +1808,241 @@
                    score.alternative_words));
   endtask
 
+  // ------------------------------------------------------------------------
+  // Run: marker error flag against its W1C
+  // ------------------------------------------------------------------------
+  // Edges are core edges counted from edge r. A write completes at the cfg
+  // edge where the design accepts its address and data, and a read returns
+  // the value at the edge where the design accepts its address. The driver
+  // returns both edges, and the first trial measures how far each lies
+  // after the hand-over of the request. Every trial restarts from a core
+  // reset released at one marker phase, so that the extra marker of the
+  // chosen lane reaches its sticky bit at the same edge each time. The read
+  // channel accepts a read every third cfg edge at most, so three search
+  // trials, two cfg edges apart, read every cfg edge around the flag.
+  task automatic run_flag_clear();
+    int          setup_word = 320;
+    int          spacing = 6;
+    int          reach = 18;
+    int          search_limit = 40;
+    int          offsets [7] = '{-8, -6, -4, -2, 0, 2, 4};
+    int          after [6] = '{0, 6, 12, 18, 24, 120};
+    int          lane;
+    int          phase;
+    int          target;
+    int          write_latency;
+    int          read_latency;
+    int          handover;
+    int          accepted;
+    int          start;
+    int          found;
+    int          first_set;
+    int          edge_number;
+    int          clear_edge;
+    int          read_count;
+    int          search_edge [64];
+    bit          search_flag [64];
+    bit          flags [6];
+    bit          kept;
+    bit          expected;
+    bit          previous;
+    bit          before_seen;
+    bit          trial_failed;
+    string       first_alignment;
+    string       reads;
+    logic [31:0] data;
+
+    for (int k = 0; k < lane_count; k++) begin
+      lane_skew[k] = random_range(0, 32);
+      lane_phase[k] = random_real() * period;
+    end
+    lane = random_range(0, lane_count - 1);
+    power_on();
+    phase = modulo(r_cycle, 32);
+
+    // Latencies, by a W1C and a read ahead of the extra marker
+    flag_restart(phase, target);
+    first_alignment = alignment_text(target);
+    handover = cycle - r_cycle + 1 + modulo(cycle - r_cycle, 2);
+    wait_word(handover);
+    #(DRIVE * period);
+    write_strobe(REG_LANE_STATUS + 16'(4 * lane), 32'h0008_0000, 4'hF, accepted);
+    write_latency = accepted - handover;
+    handover = accepted + 3;
+    wait_word(handover);
+    #(DRIVE * period);
+    read(REG_LANE_STATUS + 16'(4 * lane), data, accepted);
+    read_latency = accepted - handover;
+    if (data[19])
+      fail($sformatf("lane %0d status %h before its extra marker", lane, data));
+    note($sformatf("lane %0d, %s", lane, first_alignment));
+    note($sformatf("W1C accepted %0d edges and read %0d edges after their hand-over",
+                   write_latency, read_latency));
+
+    // Searches. The first reads from the extra marker on, the other two
+    // fill the cfg edges in between around the flag it found.
+    start = setup_word + read_latency + 1;
+    start += modulo(start, 2);
+    found = NONE;
+    read_count = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      if (pass > 0) begin
+        flag_restart(phase, target);
+        if (alignment_text(target) != first_alignment)
+          fail($sformatf("trial aligned with %s, the first with %s", alignment_text(target),
+                         first_alignment));
+      end
+      flag_marker(lane, setup_word);
+      edge_number = (pass == 0) ? start : found - reach + 2 * pass;
+      previous = 0;
+      while ((pass > 0 || read_count < search_limit)
+             && (found == NONE || edge_number <= found + reach)) begin
+        flag_read(lane, edge_number, read_latency, search_flag[read_count]);
+        search_edge[read_count] = edge_number;
+        if (previous && !search_flag[read_count])
+          fail($sformatf("marker error flag of lane %0d read 1, then 0 at edge %0d with no clear",
+                         lane, edge_number));
+        previous = search_flag[read_count];
+        if (previous && found == NONE)
+          found = edge_number;
+        read_count++;
+        edge_number += spacing;
+      end
+      if (found == NONE) begin
+        fail($sformatf("no marker error flag on lane %0d up to edge %0d", lane, edge_number));
+        return;
+      end
+    end
+    if (found - reach < start)
+      fail($sformatf("search began at edge %0d, too late for a flag first read at %0d", start,
+                     found));
+
+    // First edge whose read shows the flag, the same in every trial
+    first_set = found;
+    for (int i = 0; i < read_count; i++)
+      if (search_flag[i] && search_edge[i] < first_set)
+        first_set = search_edge[i];
+    before_seen = 0;
+    for (int i = 0; i < read_count; i++) begin
+      if (search_flag[i] != (search_edge[i] >= first_set))
+        fail($sformatf("search trials disagree: edge %0d reads %0d, edge %0d reads 1",
+                       search_edge[i], search_flag[i], first_set));
+      if (search_edge[i] == first_set - 2 && !search_flag[i])
+        before_seen = 1;
+    end
+    if (!before_seen)
+      fail($sformatf("no search read at edge %0d returned 0", first_set - 2));
+    note($sformatf("lane %0d: bit 19 first reads 1 at edge f = %0d and reads 0 at edge %0d",
+                   lane, first_set, first_set - 2));
+
+    // W1C from f - 8 to f + 4. One that completes before f keeps the flag
+    // for good, and one at f or later clears it, with no pulse to come.
+    for (int i = 0; i < 7; i++) begin
+      clear_edge = first_set + offsets[i];
+      kept = clear_edge < first_set;
+      flag_restart(phase, target);
+      if (alignment_text(target) != first_alignment)
+        fail($sformatf("trial aligned with %s, the first with %s", alignment_text(target),
+                       first_alignment));
+      flag_marker(lane, setup_word);
+      fork
+        flag_clear_at(lane, clear_edge, write_latency);
+        for (int j = 0; j < 6; j++)
+          flag_read(lane, clear_edge + after[j], read_latency, flags[j]);
+      join
+
+      reads = "";
+      for (int j = 1; j < 6; j++)
+        reads = {reads, $sformatf(" %0d", flags[j])};
+      note($sformatf("W1C at edge %0d (f %s %0d): bit 19 reads %0d there, then%s up to edge %0d",
+                     clear_edge, (offsets[i] < 0) ? "-" : "+",
+                     (offsets[i] < 0) ? -offsets[i] : offsets[i], flags[0], reads,
+                     clear_edge + after[5]));
+      if (flags[0] == kept)
+        fail($sformatf("read at edge %0d, with the W1C, gave bit 19 = %0d, the search %0d",
+                       clear_edge, flags[0], !kept));
+      trial_failed = 0;
+      for (int j = 1; j < 6 && !trial_failed; j++) begin
+        edge_number = clear_edge + after[j];
+        expected = kept && edge_number >= first_set;
+        if (flags[j] != expected) begin
+          trial_failed = 1;
+          if (expected)
+            fail($sformatf({"W1C of lane %0d completing at edge %0d cleared a marker error flag ",
+                            "that a read there returns as 0 (f = %0d): bit 19 reads 0 at %0d"},
+                           lane, clear_edge, first_set, edge_number));
+          else if (edge_number < first_set)
+            fail($sformatf("bit 19 of lane %0d reads 1 at edge %0d, before f = %0d", lane,
+                           edge_number, first_set));
+          else if (j > 1 && !flags[j - 1])
+            fail($sformatf({"marker error flag of lane %0d set again at edge %0d with no pulse ",
+                            "after the W1C at edge %0d"}, lane, edge_number, clear_edge));
+          else
+            fail($sformatf({"W1C of lane %0d completing at edge %0d left the marker error flag ",
+                            "set (f = %0d): bit 19 reads 1 at edge %0d"}, lane, clear_edge,
+                           first_set, edge_number));
+        end
+      end
+    end
+    marker_extra[lane] = NONE;
+    wait_cycles(100);
+  endtask
+
+  // Core reset released at the given marker phase, then alignment
+  task automatic flag_restart(int phase, output int target);
+    logic [7:0] error_lanes;
+    assert_core();
+    wait_cycles(16);
+    while (modulo(cycle + 2 - phase, 32) != 0)
+      wait_cycles(1);
+    release_core(0.3 * period);
+    wait_aligned(8'hFF, 600);
+    check_alignment(1, 0, target, error_lanes);
+    if (error_lanes != 0)
+      fail($sformatf("alignment errors %b after the core reset", error_lanes));
+  endtask
+
+  function automatic string alignment_text(int target);
+    string text;
+    text = $sformatf("target %0d, positions", target);
+    for (int k = 0; k < lane_count; k++)
+      text = {text, $sformatf(" %0d", last_position[k])};
+    return text;
+  endfunction
+
+  // One marker 64 samples after a due one, two periods ahead
+  task automatic flag_marker(int lane, int setup_word);
+    if (cycle - r_cycle > setup_word)
+      fail($sformatf("trial set-up ran to word %0d, past word %0d", cycle - r_cycle, setup_word));
+    wait_word(setup_word);
+    marker_extra[lane] = (pins_last[lane] / MARKER_PERIOD + 2) * MARKER_PERIOD + MARKER_PERIOD / 2;
+  endtask
+
+  task automatic flag_read(int lane, int edge_number, int latency, output bit flag);
+    logic [31:0] data;
+    int          accepted;
+    wait_word(edge_number - latency);
+    #(DRIVE * period);
+    read(REG_LANE_STATUS + 16'(4 * lane), data, accepted);
+    if (accepted != edge_number)
+      fail($sformatf("read of lane %0d status accepted at edge %0d, planned for %0d", lane,
+                     accepted, edge_number));
+    if ((data & 32'h0007_8000) !== 32'h0001_8000)
+      fail($sformatf("lane %0d status %h at edge %0d, expected aligned, active, no buffer flag",
+                     lane, data, accepted));
+    flag = data[19];
+  endtask
+
+  task automatic flag_clear_at(int lane, int edge_number, int latency);
+    int accepted;
+    wait_word(edge_number - latency);
+    #(DRIVE * period);
+    write_strobe(REG_LANE_STATUS + 16'(4 * lane), 32'h0008_0000, 4'hF, accepted);
+    if (accepted != edge_number)
+      fail($sformatf("W1C of lane %0d status completed at edge %0d, planned for %0d", lane,
+                     accepted, edge_number));
+  endtask
+
   // ------------------------------------------------------------------------
   // Run: probe sweeps and the delay profile
   // ------------------------------------------------------------------------
@@ -2241,6 +2476,7 @@
       "resets":   run_resets();
       "reset_min": run_reset_min();
       "gaps":     run_gaps();
+      "flag_clear": run_flag_clear();
       "probe":    run_probe();
       "delays":   run_delays();
       "drift":    run_drift();
