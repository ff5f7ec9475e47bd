// ==========================================================================
// rc_lane_tb.sv
// Unit tests of the lane partition
// ==========================================================================

module rc_lane_tb #(
  parameter int WINDOWS = alunite_pkg::WINDOWS
);

  localparam int TAPS    = 8 * WINDOWS;
  localparam int WORDS   = 16384;

  localparam int LANE_RAMP   = 0;
  localparam int LANE_COUNT  = 1;
  localparam int LANE_INJECT = 2;
  localparam int LANE_RANDOM = 3;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------

  logic                  lane_clk;
  logic                  lane_rst_n;
  logic [27:0]           lane_data;
  logic [3:0]            lane_mark;
  logic                  core_clk;
  logic                  core_rst_n;
  logic [40*WINDOWS-1:0] win_data;
  logic [WINDOWS-1:0]    win_valid;
  logic [7:0]            probe_data;
  logic                  probe_valid;
  logic                  probe_dump;
  logic                  lms_enable;
  logic [3:0]            lms_mu;
  logic                  tap_clear;
  logic [5:0]            tap_select;
  logic [27:0]           tap_value;
  logic [6:0]            deskew_delay;
  logic                  deskew_load;
  logic                  deskew_drop;
  logic [6:0]            marker_position;
  logic                  marker_valid;
  logic                  aligned;
  logic                  lane_active;
  logic                  buffer_overflow;
  logic                  buffer_underflow;
  logic                  marker_error;
  logic [21:0]           probe_magnitude;
  logic                  probe_ready;
  logic [35:0]           out_data;
  logic                  out_valid;
  logic                  test_mode;
  logic                  scan_en;
  logic [1:0]            scan_in;
  logic [1:0]            scan_out;

  rc_lane #(
    .WINDOWS (WINDOWS)
  ) dut (.*);

  // ------------------------------------------------------------------------
  // State of the bench
  // ------------------------------------------------------------------------

  string  test_name;
  int     revision;
  int     errors;
  int     checks;
  int     unknown_outputs;

  // Stimulus of output word t, launched at edge t-9
  logic [40*WINDOWS-1:0] word_window       [WORDS];
  logic [WINDOWS-1:0]    word_window_valid [WORDS];
  logic [7:0]            word_probe_symbol [WORDS];
  logic                  word_probe_valid  [WORDS];
  logic                  word_probe_dump   [WORDS];
  logic                  word_lms_enable   [WORDS];
  logic [3:0]            word_mu           [WORDS];
  logic                  word_clear        [WORDS];
  logic                  word_load         [WORDS];
  logic                  word_drop         [WORDS];
  logic [6:0]            word_delay        [WORDS];

  // Observed per output word
  logic signed [6:0]     word_sample       [WORDS][4];
  logic                  word_sample_valid [WORDS];
  logic [35:0]           word_out_data     [WORDS];
  logic                  word_out_valid    [WORDS];

  int     edge_number;
  int     release_edge;
  int     reset_hold;
  int     lane_word;
  int     lane_mode;
  int     marker_phase;
  bit     markers_on;
  real    lane_half_period;
  int     inject [int];

  int     tap_select_value;

  real    sample_time       [WORDS];
  real    edge_time         [WORDS];
  int     lane_word_at_edge [WORDS];
  real    latency_low;
  real    latency_high;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    lane_clk         = 1'b0;
    lane_half_period = 0.5;
    #($urandom_range(1, 999) / 1000.0);
    forever begin
      #(lane_half_period) lane_clk = ~lane_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Lane stimulus
  // ------------------------------------------------------------------------

  function automatic logic signed [6:0] lane_sample(input int sample_index);
    case (lane_mode)
      LANE_RAMP: begin
        return 7'((sample_index % 128) - 64);
      end
      LANE_INJECT: begin
        if (inject.exists(sample_index / 4)) begin
          return 7'(inject[sample_index / 4]);
        end
        return 7'd0;
      end
      default: begin
        return 7'($urandom_range(0, 127));
      end
    endcase
  endfunction

  always @(posedge lane_clk) begin
    if (lane_word < WORDS) begin
      sample_time[lane_word] = $realtime;
    end
    lane_word = lane_word + 1;
    if (lane_mode == LANE_COUNT) begin
      lane_data <= 28'(lane_word);
    end else begin
      for (int sample = 0; sample < 4; sample++) begin
        lane_data[7*sample +: 7] <= lane_sample(4 * lane_word + sample);
      end
    end
    for (int sample = 0; sample < 4; sample++) begin
      lane_mark[sample] <= markers_on && ((4 * lane_word + sample) % 128 == marker_phase);
    end
  end

  // ------------------------------------------------------------------------
  // Core stimulus and observation
  // ------------------------------------------------------------------------

  // Values seen at edge E were launched at E-1, which is out_data of word E
  // and the sample register of word E+2.
  always @(posedge core_clk) begin
    edge_number = edge_number + 1;

    if (edge_number + 2 < WORDS) begin
      word_sample_valid[edge_number+2] = dut.sample_valid;
      for (int sample = 0; sample < 4; sample++) begin
        word_sample[edge_number+2][sample] = dut.sample[sample];
      end
    end
    if (edge_number < WORDS) begin
      edge_time[edge_number]         = $realtime;
      lane_word_at_edge[edge_number] = lane_word;
      word_out_data[edge_number]     = out_data;
      word_out_valid[edge_number]    = out_valid;
    end
    observe_probe();

    // No control output may be unknown once the reset has acted
    if (edge_number > release_edge + 8 && edge_number > 40) begin
      if ($isunknown({out_valid, aligned, lane_active, marker_valid, buffer_overflow, buffer_underflow,
                      marker_error, probe_ready, scan_out})) begin
        unknown_outputs++;
      end
      if (!out_valid && $isunknown(out_data)) begin
        unknown_outputs++;
      end
    end

    if (reset_hold > 0) begin
      reset_hold = reset_hold - 1;
      core_rst_n <= 1'b0;
      if (reset_hold == 0) begin
        release_edge = edge_number + 1;
      end
    end else if (edge_number == release_edge + 3) begin
      core_rst_n <= 1'b1;
    end

    if (edge_number + 9 < WORDS) begin
      automatic int word = edge_number + 9;
      win_data     <= word_window[word];
      win_valid    <= word_window_valid[word];
      probe_data   <= word_probe_symbol[word];
      probe_valid  <= word_probe_valid[word];
      probe_dump   <= word_probe_dump[word];
      lms_enable   <= word_lms_enable[word];
      lms_mu       <= word_mu[word];
      tap_clear    <= word_clear[word];
      deskew_load  <= word_load[word];
      deskew_drop  <= word_drop[word];
      deskew_delay <= word_delay[word];
    end
    tap_select <= 6'(tap_select_value);
  end

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    $error("%s: %s", test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.1;
  endtask

  // Core reset of the given length; the partition pin rises at edge 3.
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #0.1;
    reset_hold = cycles;
    wait_cycles(cycles + 4);
  endtask

  task automatic lane_reset(input int cycles, input bit new_phase);
    @(posedge lane_clk);
    #0.05;
    lane_rst_n = 1'b0;
    repeat (cycles / 2) @(posedge lane_clk);
    if (new_phase) begin
      lane_half_period = 0.5 + $urandom_range(0, 499) / 1000.0;
      @(posedge lane_clk);
      lane_half_period = 0.5;
    end
    repeat (cycles - cycles / 2) @(posedge lane_clk);
    #0.05;
    lane_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      lane_reset(20, 1'b1);
      core_reset(20);
    join
  endtask

  task automatic wait_marker_valid(input int limit);
    int cycles;
    cycles = 0;
    while (!marker_valid && cycles < limit) begin
      wait_cycles(1);
      cycles++;
    end
    check(marker_valid, "marker position valid");
  endtask

  // Load a delay for a word far enough ahead; returns the word.
  task automatic load_delay(input int delay, output int word);
    word = edge_number + 12;
    word_load[word]  = 1'b1;
    word_delay[word] = 7'(delay);
  endtask

  function automatic logic signed [8:0] out_sample(input int word, input int sample);
    return word_out_data[word][9*sample +: 9];
  endfunction

  function automatic int level(input logic [1:0] code);
    case (code)
      2'b00: begin
        return -3;
      end
      2'b01: begin
        return -1;
      end
      2'b11: begin
        return 1;
      end
      default: begin
        return 3;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Revision
  // ------------------------------------------------------------------------

  // Symmetric from revision 0x02, so -256 never leaves the partition
  function automatic int lowest_error();
    return (revision >= 2) ? -255 : -256;
  endfunction

  // From revision 0x03 a MU above 12 steps as 12
  function automatic int step_shift(input int mu);
    return (revision >= 3 && mu > 12) ? 12 : mu;
  endfunction

  // ------------------------------------------------------------------------
  // Elastic buffer test
  // ------------------------------------------------------------------------

  int  starts;
  int  start_fill_low;
  int  start_fill_high;
  int  start_sync_wrong;
  int  overflow_pulses;
  int  underflow_pulses;
  int  previous_word;
  bit  previous_valid;
  int  breaks;
  bit  previous_overflow;
  bit  previous_underflow;
  int  long_pulses;

  // Outputs are judged once the power-up reset has acted.
  always @(posedge core_clk) begin
    if (test_name == "buffer" && edge_number > 4) begin
      if (dut.reset_n && dut.active && !dut.u_buffer.reading && dut.u_buffer.read_now) begin
        automatic int fill = 4'(dut.u_buffer.write_pointer - dut.u_buffer.read_pointer);
        starts++;
        if (fill < 4) begin
          start_fill_low++;
        end
        if (fill > 5) begin
          start_fill_high++;
        end
        if (dut.u_buffer.fill != 4'd2) begin
          start_sync_wrong++;
        end
        previous_valid = 1'b0;
      end
      // The first word after a lane reset is the cleared pin register.
      if (dut.u_buffer.read_valid) begin
        if (previous_valid && int'(dut.u_buffer.read_word[27:0]) != previous_word + 1) begin
          breaks++;
        end
        previous_word  = int'(dut.u_buffer.read_word[27:0]);
        previous_valid = dut.u_buffer.read_word != '0;
      end else begin
        previous_valid = 1'b0;
      end
      if (buffer_overflow) begin
        overflow_pulses++;
      end
      if (buffer_underflow) begin
        underflow_pulses++;
      end
      if ((buffer_overflow && previous_overflow) || (buffer_underflow && previous_underflow)) begin
        long_pulses++;
      end
      previous_overflow  = buffer_overflow;
      previous_underflow = buffer_underflow;
    end
  end

  // Words are lost or read twice once the fill has left its range, so the
  // drift steps do not check the word sequence.
  task automatic buffer_expect(input int expected_starts, input int overflows, input int underflows,
                               input string step);
    check(starts == expected_starts, $sformatf("%s: %0d read starts, expected %0d", step, starts, expected_starts));
    check(start_fill_low == 0 && start_fill_high == 0,
          $sformatf("%s: true fill at start outside 4 to 5 (%0d low, %0d high)", step, start_fill_low, start_fill_high));
    check(start_sync_wrong == 0, $sformatf("%s: synchronized fill at start other than 2", step));
    check(breaks == 0 || overflows + underflows > 0, $sformatf("%s: %0d breaks in the read words", step, breaks));
    check(overflow_pulses == overflows,
          $sformatf("%s: %0d overflow pulses, expected %0d", step, overflow_pulses, overflows));
    check(underflow_pulses == underflows,
          $sformatf("%s: %0d underflow pulses, expected %0d", step, underflow_pulses, underflows));
    check(long_pulses == 0, $sformatf("%s: flag pulses longer than a cycle", step));
    starts           = 0;
    start_fill_low   = 0;
    start_fill_high  = 0;
    start_sync_wrong = 0;
    breaks           = 0;
    overflow_pulses  = 0;
    underflow_pulses = 0;
  endtask

  task automatic run_buffer();
    lane_mode  = LANE_COUNT;
    markers_on = 1'b0;
    both_resets();
    wait_cycles(200);
    buffer_expect(1, 0, 0, "first start");

    for (int round = 0; round < 12; round++) begin
      wait_cycles($urandom_range(20, 120));
      core_reset(16);
      wait_cycles(100);
      buffer_expect(1, 0, 0, $sformatf("core reset alone, round %0d", round));

      wait_cycles($urandom_range(20, 120));
      fork
        lane_reset(16, 1'b1);
        begin
          wait_cycles(8);
          check(!lane_active, "lane seen inactive during its reset");
        end
      join
      wait_cycles(100);
      check(lane_active, "lane active after its reset");
      buffer_expect(1, 0, 0, $sformatf("lane reset alone, round %0d", round));
    end

    // Lane clock faster by 1%: the fill rises past 5
    lane_half_period = 0.495;
    wait_cycles(700);
    lane_half_period = 0.5;
    wait_cycles(20);
    buffer_expect(0, 1, 0, "lane clock fast");
    lane_reset(16, 1'b0);
    wait_cycles(100);
    buffer_expect(1, 0, 0, "recovery after fast clock");

    // Lane clock slower by 1%: the fill falls below 0
    lane_half_period = 0.505;
    wait_cycles(500);
    lane_half_period = 0.5;
    wait_cycles(20);
    buffer_expect(0, 0, 1, "lane clock slow");
  endtask

  // ------------------------------------------------------------------------
  // Marker position and deskew test
  // ------------------------------------------------------------------------

  // Ramp samples give e = 4x with zero taps, which identifies the lane
  // sample of every output sample.
  task automatic check_stream(input int first_word, input int last_word, input int position,
                              input int delay, input string step);
    for (int word = first_word; word <= last_word; word++) begin
      check(word_out_valid[word], $sformatf("%s: word %0d valid", step, word - release_edge));
      for (int sample = 0; sample < 4; sample++) begin
        // Lane sample -64 leaves at the rail, which is -255 from revision 0x02
        automatic int index    = 4 * (word - release_edge) + sample;
        automatic int code     = int'(out_sample(word, sample));
        automatic int value    = ((code == lowest_error()) ? -256 : code) / 4 + 64;
        automatic int expected = ((index - position - delay) % 128 + 128 + marker_phase) % 128;
        check(value == expected, $sformatf("%s: word %0d sample %0d carries lane sample %0d mod 128, expected %0d",
                                           step, word - release_edge, sample, value, expected));
        if (delay == 0 && sample == 0) begin
          automatic int  source = lane_word_at_edge[word];
          automatic real latency;
          while (source % 32 != value / 4 || sample_time[source] > edge_time[word]) begin
            source--;
          end
          latency = edge_time[word] - sample_time[source];
          latency_low  = (latency < latency_low) ? latency : latency_low;
          latency_high = (latency > latency_high) ? latency : latency_high;
        end
      end
    end
  endtask

  task automatic run_marker();
    int position;
    int delay;
    int word;
    int drop_word;
    int pulses;

    lane_mode  = LANE_RAMP;
    markers_on = 1'b1;
    for (int round = 0; round < 16; round++) begin
      marker_phase = $urandom_range(0, 127);
      case (round % 3)
        0: begin
          both_resets();
        end
        1: begin
          core_reset(16);
        end
        default: begin
          lane_reset(16, 1'b1);
        end
      endcase
      wait_marker_valid(400);
      position = marker_position;
      delay    = (round % 4 == 0) ? 0 : $urandom_range(0, 71);

      load_delay(delay, word);
      wait_cycles(word - edge_number + 40);
      check(!word_out_valid[word-1], $sformatf("round %0d: word before the load invalid", round));
      check_stream(word, word + 30, position, delay, $sformatf("round %0d delay %0d", round, delay));
      check(marker_position == 7'(position) && marker_valid, $sformatf("round %0d: position kept", round));

      drop_word            = edge_number + 12;
      word_drop[drop_word] = 1'b1;
      wait_cycles(20);
      check(word_out_valid[drop_word-1] && !word_out_valid[drop_word],
            $sformatf("round %0d: drop from its word", round));
      check(word_out_data[drop_word] == '0, $sformatf("round %0d: zero data after the drop", round));
    end

    // A missing marker raises the error and keeps the position
    position   = marker_position;
    markers_on = 1'b0;
    pulses     = 0;
    repeat (100) begin
      @(posedge core_clk);
      if (marker_error) begin
        pulses++;
      end
    end
    check(pulses > 0, "marker error on a missing marker");
    check(marker_valid && marker_position == 7'(position), "position kept after a missing marker");
    $display("marker: lane pin to top output at delay 0, %0.2f to %0.2f ns", latency_low, latency_high);
  endtask

  // ------------------------------------------------------------------------
  // LMS loop test
  // ------------------------------------------------------------------------

  task automatic expect_word(input int word, input int value, input string step);
    for (int sample = 0; sample < 4; sample++) begin
      check(word_out_valid[word] && int'(out_sample(word, sample)) == value,
            $sformatf("%s: word %0d sample %0d is %0d, expected %0d", step, word - release_edge, sample,
                      out_sample(word, sample), value));
    end
  endtask

  // Output of a loop test sample after a number of updates. Every symbol is
  // +3 in window 0, so each update steps its 8 taps by 12 shifted by MU.
  function automatic int loop_output(input int sample, input int updates);
    longint coefficient;
    coefficient = (longint'(updates) * (longint'(12) <<< step_shift(15))) >>> 16;
    return int'((64 * longint'(sample) - 24 * coefficient + 8) >>> 4);
  endfunction

  task automatic run_loop();
    int word;
    int first;
    int offset;
    int clear_word;
    int base;
    int injected;
    int updates;

    // From revision 0x03 one update at the largest step moves no
    // coefficient, so each error there is held for two words.
    updates = (revision >= 3) ? 2 : 1;

    lane_mode  = LANE_INJECT;
    markers_on = 1'b1;
    for (int index = 0; index < WORDS; index++) begin
      word_window[index]       = {(5 * WINDOWS){8'b10101010}};
      word_window_valid[index] = WINDOWS'(1);
      word_lms_enable[index]   = 1'b1;
      word_mu[index]           = 4'd15;
    end
    both_resets();
    wait_marker_valid(400);
    load_delay(0, word);
    wait_cycles(word - edge_number + 20);

    // An error at word t changes the estimate of word t+10 only
    injected = lane_word + 10;
    for (int later = 0; later < updates; later++) begin
      inject[injected + later] = 10;
    end
    first = -1;
    for (int cycle = 0; cycle < 40 && first < 0; cycle++) begin
      wait_cycles(1);
      for (int candidate = edge_number - 12; candidate <= edge_number; candidate++) begin
        if (first < 0 && word_out_valid[candidate] && word_out_data[candidate] != '0) begin
          first = candidate;
        end
      end
    end
    check(first >= 0, "injected word seen");
    offset = first - injected;
    wait_cycles(20);
    for (int later = 0; later < updates; later++) begin
      expect_word(first + later, loop_output(10, 0), "error word");
    end
    for (int later = updates; later < 10; later++) begin
      expect_word(first + later, 0, "inside the loop");
    end
    for (int later = 0; later < updates; later++) begin
      expect_word(first + 10 + later, loop_output(0, later + 1), "loop of 10");
    end

    // Freeze the taps, clear them, and keep the updates of one error
    wait_cycles(40);
    base = edge_number + 20;
    for (int index = base; index < WORDS; index++) begin
      word_lms_enable[index] = 1'b0;
    end
    word_clear[base + 20] = 1'b1;
    for (int later = 0; later < updates; later++) begin
      word_lms_enable[base + 60 + later] = 1'b1;
      inject[base + 60 + later - offset] = 10;
    end
    wait_cycles(base + 100 - edge_number);
    for (int word = base + 30; word < base + 60; word++) begin
      expect_word(word, 0, "after a clear without updates");
    end
    for (int later = 0; later < updates; later++) begin
      expect_word(base + 60 + later, loop_output(10, 0), "update word");
      expect_word(base + 70 + later, loop_output(0, later + 1), "frozen taps");
    end

    // Tap clear with word t drops the update of word t-1 and keeps word t's
    clear_word                      = edge_number + 30;
    word_clear[clear_word]          = 1'b1;
    word_lms_enable[clear_word - 1] = 1'b1;
    inject[clear_word - offset - 1] = 10;
    for (int later = 0; later < updates; later++) begin
      word_lms_enable[clear_word + later] = 1'b1;
      inject[clear_word + later - offset] = 10;
    end
    wait_cycles(clear_word - edge_number + 30);
    expect_word(clear_word - 1, loop_output(10, updates), "word before the clear");
    for (int later = 0; later < updates; later++) begin
      expect_word(clear_word + later, loop_output(10, 0), "clear word");
    end
    for (int later = updates; later < 10; later++) begin
      expect_word(clear_word + later, 0, "after the clear");
    end
    for (int later = 10; later < 16; later++) begin
      expect_word(clear_word + later, loop_output(0, (later - 9 < updates) ? later - 9 : updates),
                  "update of the clear word");
    end

    // Readback of window 0 taps, an invalid window and an unused index
    tap_select_value = 0;
    wait_cycles(4);
    check(tap_value == 28'(updates * (12 <<< step_shift(15))), $sformatf("tap 0 reads %0d", tap_value));
    tap_select_value = 7;
    wait_cycles(4);
    check(tap_value == 28'(updates * (12 <<< step_shift(15))), $sformatf("tap 7 reads %0d", tap_value));
    tap_select_value = 8;
    wait_cycles(4);
    check(tap_value == '0, $sformatf("tap 8 reads %0d", tap_value));
    tap_select_value = 63;
    wait_cycles(4);
    check(tap_value == '0, $sformatf("tap 63 reads %0d", tap_value));
  endtask

  // ------------------------------------------------------------------------
  // Reference model test
  // ------------------------------------------------------------------------

  longint model_tap     [TAPS];
  longint pending_step  [WORDS][TAPS];
  bit     pending_valid [WORDS];
  longint correlation   [4];
  longint expected_magnitude [int];
  longint observed_magnitude [int];
  int     model_words;
  int     model_valid_words;
  int     model_saturated;
  int     model_updates;
  int     model_lowest;
  int     model_high_mu;
  int     dumps_seen;
  int     dumps_expected;

  function automatic int code_at(input int word, input int window, input int symbol, input int tributary);
    return word_window[word][40*window + 8*symbol + 2*tributary +: 2];
  endfunction

  task automatic model_word(input int word);
    longint estimate;
    longint difference;
    longint error [4];
    logic [35:0] expected_data;

    if (word >= 10 && pending_valid[word-10]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        model_tap[tap] = model_tap[tap] + pending_step[word-10][tap];
        if (model_tap[tap] > (longint'(1) <<< 27) - 1) begin
          model_tap[tap] = (longint'(1) <<< 27) - 1;
        end
        if (model_tap[tap] < -(longint'(1) <<< 27)) begin
          model_tap[tap] = -(longint'(1) <<< 27);
        end
      end
    end
    if (word_clear[word]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        model_tap[tap] = 0;
      end
      for (int earlier = word - 9; earlier < word; earlier++) begin
        pending_valid[earlier] = 1'b0;
      end
    end

    for (int sample = 0; sample < 4; sample++) begin
      estimate = 0;
      for (int tap = 0; tap < TAPS; tap++) begin
        automatic int window = tap / 8;
        automatic int delay  = (tap / 4) % 2;
        if (word_window_valid[word][window]) begin
          estimate += (model_tap[tap] >>> 16) * level(2'(code_at(word, window, sample + 1 - delay, tap % 4)));
        end
      end
      difference    = (64 * longint'(word_sample[word][sample]) - estimate + 8) >>> 4;
      error[sample] = (difference > 255) ? 255 : (difference < lowest_error()) ? lowest_error() : difference;
      if (difference > 255 || difference < lowest_error()) begin
        model_saturated++;
      end
      if (word_sample_valid[word] && error[sample] == lowest_error()) begin
        model_lowest++;
      end
      expected_data[9*sample +: 9] = word_sample_valid[word] ? 9'(error[sample]) : 9'd0;
    end

    model_words++;
    check(word_out_valid[word] == word_sample_valid[word], $sformatf("word %0d: out_valid", word - release_edge));
    check(word_out_data[word] == expected_data,
          $sformatf("word %0d: out_data %h, expected %h", word - release_edge, word_out_data[word], expected_data));

    pending_valid[word] = word_sample_valid[word] && word_lms_enable[word];
    if (pending_valid[word]) begin
      model_valid_words++;
      if (word_mu[word] > 12) begin
        model_high_mu++;
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        automatic int     window   = tap / 8;
        automatic int     delay    = (tap / 4) % 2;
        automatic longint gradient = 0;
        for (int sample = 0; sample < 4; sample++) begin
          automatic int sign = (error[sample] > 0) ? 1 : (error[sample] < 0) ? -1 : 0;
          gradient += sign * level(2'(code_at(word, window, sample + 1 - delay, tap % 4)));
        end
        pending_step[word][tap] = word_window_valid[word][window] ?
                                  gradient * (longint'(1) <<< step_shift(word_mu[word])) : 0;
        if (pending_step[word][tap] != 0) begin
          model_updates++;
        end
      end
    end

    if (word_probe_valid[word] && word_sample_valid[word]) begin
      for (int tributary = 0; tributary < 4; tributary++) begin
        correlation[tributary] += longint'(word_sample[word][0]) * level(word_probe_symbol[word][2*tributary +: 2]);
      end
    end
    if (word_probe_dump[word]) begin
      automatic longint magnitude = 0;
      for (int tributary = 0; tributary < 4; tributary++) begin
        magnitude += (correlation[tributary] < 0) ? -correlation[tributary] : correlation[tributary];
        correlation[tributary] = 0;
      end
      check(magnitude % 2 == 0, $sformatf("dwell magnitude %0d at word %0d is odd", magnitude, word));
      expected_magnitude[word + 2] = magnitude / 2;
      dumps_expected++;
    end
  endtask

  // Ready is launched at edge t+2 for a dump carried with word t.
  task automatic observe_probe();
    if (test_name == "model" && probe_ready && edge_number > release_edge + 22) begin
      observed_magnitude[edge_number - 1] = longint'(probe_magnitude);
    end
  endtask

  task automatic compare_dumps();
    foreach (observed_magnitude[launched]) begin
      dumps_seen++;
      check(expected_magnitude.exists(launched), $sformatf("probe ready at edge %0d unexpected", launched));
      if (expected_magnitude.exists(launched)) begin
        check(observed_magnitude[launched] == expected_magnitude[launched],
              $sformatf("probe magnitude %0d at edge %0d, expected %0d", observed_magnitude[launched], launched,
                        expected_magnitude[launched]));
      end
    end
  endtask

  task automatic run_model();
    int word;
    int next_model;
    int dwell_word;
    int stop_word;

    lane_mode  = LANE_RANDOM;
    markers_on = 1'b1;
    marker_phase = $urandom_range(0, 127);
    dwell_word = 0;
    for (int index = 0; index < WORDS; index++) begin
      for (int part = 0; part < 5 * WINDOWS; part++) begin
        word_window[index][8*part +: 8] = 8'($urandom());
      end
      word_window_valid[index] = WINDOWS'($urandom());
      if ($urandom_range(0, 9) != 0) begin
        word_window_valid[index] = '1;
      end
      word_probe_symbol[index] = 8'($urandom());
      word_lms_enable[index]   = (index % 700) < 620;
      word_mu[index]           = 4'((index / 300) % 2 == 0 ? 15 : $urandom_range(6, 15));
      word_clear[index]        = (index % 911) == 400;
    end
    while (dwell_word < WORDS - 200) begin
      automatic int length = 1 << $urandom_range(4, 6);
      for (int index = dwell_word + 32; index < dwell_word + 32 + length; index++) begin
        word_probe_valid[index] = 1'b1;
      end
      word_probe_dump[dwell_word + 31 + length] = 1'b1;
      dwell_word += 32 + length;
    end

    both_resets();
    for (int index = 0; index <= edge_number + 2; index++) begin
      pending_valid[index] = 1'b0;
    end
    wait_marker_valid(400);
    load_delay($urandom_range(0, 71), word);

    next_model = release_edge + 20;
    stop_word  = WORDS - 100;
    while (edge_number < stop_word) begin
      wait_cycles(1);
      if (edge_number == 2500) begin
        word_drop[edge_number + 12] = 1'b1;
        word_load[edge_number + 40] = 1'b1;
        word_delay[edge_number + 40] = 7'($urandom_range(0, 71));
      end
      if (edge_number == 5000) begin
        fork
          lane_reset(16, 1'b0);
        join_none
      end
      if (edge_number == 5400) begin
        word_load[edge_number + 12]  = 1'b1;
        word_delay[edge_number + 12] = 7'($urandom_range(0, 71));
      end
      while (next_model < edge_number) begin
        model_word(next_model);
        next_model++;
      end
    end
    wait_cycles(10);
    compare_dumps();
    check(dumps_seen == dumps_expected && dumps_expected > 50,
          $sformatf("%0d probe dumps seen, %0d expected", dumps_seen, dumps_expected));
    check(model_valid_words > 8000, $sformatf("%0d valid words with updates", model_valid_words));
    check(model_saturated > 100, $sformatf("%0d saturated samples", model_saturated));
    check(model_lowest > 0 && model_high_mu > 0,
          $sformatf("%0d samples at %0d, %0d updates at MU above 12", model_lowest, lowest_error(), model_high_mu));
    $display("model: %0d words, %0d with updates, %0d nonzero tap steps, %0d saturated samples, %0d dumps",
             model_words, model_valid_words, model_updates, model_saturated, dumps_seen);
    $display("model: revision 0x%02h, %0d samples at %0d, %0d updates at MU above 12", revision, model_lowest,
             lowest_error(), model_high_mu);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "model";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 1;
    end

    errors           = 0;
    checks           = 0;
    unknown_outputs  = 0;
    edge_number      = 0;
    release_edge     = WORDS;
    reset_hold       = 0;
    lane_word        = 0;
    lane_mode        = LANE_RAMP;
    marker_phase     = 0;
    markers_on       = 1'b0;
    tap_select_value = 0;
    latency_low      = 1.0e9;
    latency_high     = 0.0;
    for (int index = 0; index < WORDS; index++) begin
      word_window[index]       = '0;
      word_window_valid[index] = '0;
      word_probe_symbol[index] = '0;
      word_probe_valid[index]  = 1'b0;
      word_probe_dump[index]   = 1'b0;
      word_lms_enable[index]   = 1'b0;
      word_mu[index]           = '0;
      word_clear[index]        = 1'b0;
      word_load[index]         = 1'b0;
      word_drop[index]         = 1'b0;
      word_delay[index]        = '0;
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      model_tap[tap] = 0;
    end
    for (int tributary = 0; tributary < 4; tributary++) begin
      correlation[tributary] = 0;
    end

    lane_rst_n   = 1'b0;
    lane_data    = '0;
    lane_mark    = '0;
    core_rst_n   = 1'b0;
    win_data     = '0;
    win_valid    = '0;
    probe_data   = '0;
    probe_valid  = 1'b0;
    probe_dump   = 1'b0;
    lms_enable   = 1'b0;
    lms_mu       = '0;
    tap_clear    = 1'b0;
    tap_select   = '0;
    deskew_delay = '0;
    deskew_load  = 1'b0;
    deskew_drop  = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    if (revision < 1 || revision > 3) begin
      fail($sformatf("no expectations for revision %0d", revision));
      test_name = "none";
    end

    case (test_name)
      "none": begin
      end
      "buffer": begin
        run_buffer();
      end
      "marker": begin
        run_marker();
      end
      "loop": begin
        run_loop();
      end
      default: begin
        run_model();
      end
    endcase

    check(unknown_outputs == 0, $sformatf("%0d cycles with unknown control outputs", unknown_outputs));
    $display("%s: %0d checks, %0d errors", test_name, checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $finish;
  end

endmodule
