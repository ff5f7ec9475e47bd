// ==========================================================================
// alunite_rc_scoreboard.sv
// Expected arithmetic of every output word
// ==========================================================================

module alunite_rc_scoreboard
  import alunite_pkg::*;
();

  // ------------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------------
  localparam int TAPS          = WINDOWS * 8;
  localparam int HISTORY_RING  = 2048;
  localparam int SAMPLE_RING   = 4096;
  localparam int WORD_RING     = 64;
  localparam int EVENT_SLOTS   = 64;
  localparam int RESTARTS      = 8;
  localparam int GAP_ENTRIES   = 4;
  localparam int GAP_REACH     = 1040;
  localparam int FIRST_TX_EDGE = 3;
  localparam int OUTAGE_WORDS  = 32;
  localparam int SETTLE_WORDS  = 32;
  localparam int PROFILE_SIZE  = 4096;
  localparam int REFERENCE_OFFSET = 128;
  localparam int REPORT_LIMIT  = 24;
  localparam int EARLIEST_EDGE = 4;
  localparam int LATENCY_REACH = 280;

  localparam int EVENT_LMS     = 0;
  localparam int EVENT_MU      = 1;
  localparam int EVENT_CLEAR   = 2;
  localparam int EVENT_OUTAGE  = 3;
  localparam int EVENT_DELAY   = 4;

  // ------------------------------------------------------------------------
  // Loop bounds
  // ------------------------------------------------------------------------
  // They are variables because constant loops are unrolled into every
  // inlined call, which made the compiled bench too large to build.
  int          lane_count;
  int          window_count;
  int          sample_count;
  int          tributary_count;
  int          tap_rows;
  int          tap_count;
  int          window_symbols;
  int          event_slots;
  int          gap_entries;
  int          loop_length;
  int          register_count;
  int          profile_word_delays;
  int          word_ring;
  int          restarts;
  int          last_kind;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  int          tx_tag      [HISTORY_RING];
  bit          tx_valid    [HISTORY_RING];
  logic [31:0] tx_data     [HISTORY_RING];
  int          restart_edge [RESTARTS];
  int          restart_count;
  int          gap_end     [GAP_ENTRIES];
  bit          gap_used    [GAP_ENTRIES];
  int          gap_current;

  int          sample_tag  [LANES][SAMPLE_RING];
  int          sample_log  [LANES][SAMPLE_RING];
  int          frontier    [LANES][WORD_RING];

  int          event_word  [EVENT_SLOTS];
  int          event_kind  [EVENT_SLOTS];
  int          event_index [EVENT_SLOTS];
  int          event_value [EVENT_SLOTS];
  bit          event_live  [EVENT_SLOTS];

  logic [31:0] register_value [64];
  logic [31:0] register_before [64];
  int          register_edge [64];
  int          lms_enable;
  int          mu;
  int          delay        [WINDOWS];
  int          outage_until [WINDOWS];

  int          acc          [LANES][TAPS];
  int          pending      [LANES][LMS_LOOP][TAPS];
  int          pending_word [LANES][LMS_LOOP];
  int          tap_history  [WORD_RING][LANES][TAPS];
  int          tap_history_word [WORD_RING];

  int          seen_word    [WORD_RING];
  logic [7:0]  seen_valid   [WORD_RING];
  logic [287:0] seen_data   [WORD_RING];

  bit          lane_was_valid [LANES];
  bit          offset_known   [LANES];
  int          offset         [LANES];
  bit          lane_hold      [LANES];   // unchecked until the lane drops
  bit          common_known;
  int          common_offset;
  bit          fixed_offset;

  bit          sweep_live;
  int          sweep_go;
  int          sweep_start;
  int          sweep_steps;
  int          sweep_dwell;
  int          sweep_shift;
  int          sweep_last_word;
  int          sweeps_done;
  longint      correlation [LANES][4];
  int          profile_value [PROFILE_SIZE];
  bit          profile_known [PROFILE_SIZE];
  int          profile_written [PROFILE_SIZE];

  int          errors;
  int          reported;
  int          processed_words;
  int          last_processed;
  int          alternative_words;
  int          saturated_samples;
  longint      error_power;
  longint      sample_power;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR %0t scoreboard: %s", $realtime, text);
      reported++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------------
  function automatic int level_of(logic [1:0] code);
    case (code)
      2'b00:   return -3;
      2'b01:   return -1;
      2'b11:   return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int error_sample(int sample, int estimate);
    return clamp((64 * sample - estimate + 8) >>> 4, -256, 255);
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : ((value < 0) ? -1 : 0);
  endfunction

  function automatic int add28(int accumulator, int update);
    return clamp(accumulator + update, -(1 << 27), (1 << 27) - 1);
  endfunction

  function automatic int coefficient(int accumulator);
    return accumulator >>> 16;
  endfunction

  // ------------------------------------------------------------------------
  // Transmit history
  // ------------------------------------------------------------------------
  function automatic int symbol_level(int index, int tributary);
    int          edge_number;
    logic [31:0] data;
    edge_number = index >>> 2;
    data = tx_data[edge_number & (HISTORY_RING - 1)];
    return level_of(data[8 * (index & 3) + 2 * tributary +: 2]);
  endfunction

  function automatic bit symbol_valid(int index, int start);
    int edge_number;
    int slot;
    edge_number = index >>> 2;
    slot = edge_number & (HISTORY_RING - 1);
    if (edge_number < start)
      return 0;
    if (tx_tag[slot] != edge_number)
      return 0;
    return tx_valid[slot];
  endfunction

  function automatic bit window_symbols_valid(int word, int window_delay, int start);
    int first;
    first = 4 * word - 129 - window_delay;
    for (int i = 0; i < window_symbols; i++)
      if (!symbol_valid(first + i, start))
        return 0;
    return 1;
  endfunction

  function automatic void history_start(int word, output int primary, output int alternative);
    primary = FIRST_TX_EDGE;
    alternative = FIRST_TX_EDGE;
    for (int i = 0; i < restart_count && i < restarts; i++) begin
      if (word >= restart_edge[i] + 32) begin
        primary = restart_edge[i];
        alternative = restart_edge[i];
      end else if (word >= restart_edge[i] + 10) begin
        alternative = restart_edge[i];
      end
    end
  endfunction

  function automatic void take_tx(int edge_number, bit valid, logic [31:0] data);
    int slot;
    int found;
    slot = edge_number & (HISTORY_RING - 1);
    tx_tag[slot] = edge_number;
    tx_valid[slot] = valid;
    tx_data[slot] = data;

    // Gap record
    if (!valid && gap_current == -1) begin
      found = -1;
      for (int i = 0; i < gap_entries; i++)
        if (found < 0 && (!gap_used[i] || gap_end[i] < edge_number - GAP_REACH))
          found = i;
      if (found >= 0) begin
        gap_used[found] = 1;
        gap_end[found] = edge_number;
        gap_current = found;
      end else begin
        for (int i = 0; i < gap_entries; i++)
          gap_used[i] = 0;
        if (restart_count >= RESTARTS) begin
          for (int i = 1; i < restarts; i++)
            restart_edge[i - 1] = restart_edge[i];
          restart_count = RESTARTS - 1;
        end
        restart_edge[restart_count] = edge_number;
        restart_count++;
        gap_current = -2;
      end
    end else if (!valid && gap_current >= 0) begin
      gap_end[gap_current] = edge_number;
    end else if (valid) begin
      gap_current = -1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Received samples
  // ------------------------------------------------------------------------
  function automatic void record_sample(int lane, int index, int value);
    int slot;
    slot = index & (SAMPLE_RING - 1);
    sample_tag[lane][slot] = index;
    sample_log[lane][slot] = value;
  endfunction

  function automatic bit sample_at(int lane, int index, output int value);
    int slot;
    slot = index & (SAMPLE_RING - 1);
    value = sample_log[lane][slot];
    return sample_tag[lane][slot] == index;
  endfunction

  function automatic void note_frontier(int lane, int word, int index);
    frontier[lane][word & (WORD_RING - 1)] = index;
  endfunction

  // ------------------------------------------------------------------------
  // Epoch start
  // ------------------------------------------------------------------------
  function automatic void reset_epoch();
    for (int i = 0; i < HISTORY_RING; i++)
      tx_tag[i] = -1 << 30;
    restart_count = 0;
    gap_current = -1;
    for (int i = 0; i < gap_entries; i++)
      gap_used[i] = 0;
    for (int i = 0; i < event_slots; i++)
      event_live[i] = 0;
    for (int i = 0; i < register_count; i++) begin
      register_value[i] = 0;
      register_before[i] = 0;
      register_edge[i] = -1 << 30;
    end
    lms_enable = 0;
    mu = 0;
    for (int w = 0; w < window_count; w++) begin
      delay[w] = 0;
      outage_until[w] = -1;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < tap_count; i++)
        acc[lane][i] = 0;
      for (int i = 0; i < loop_length; i++)
        pending_word[lane][i] = -1 << 30;
      for (int q = 0; q < tributary_count; q++)
        correlation[lane][q] = 0;
      lane_was_valid[lane] = 0;
      offset_known[lane] = 0;
      lane_hold[lane] = 0;
    end
    for (int i = 0; i < word_ring; i++) begin
      seen_word[i] = -1 << 30;
      tap_history_word[i] = -1 << 30;
    end
    common_known = 0;
    sweep_live = 0;
    last_processed = -1;
  endfunction

  function automatic void power_up();
    lane_count = LANES;
    window_count = WINDOWS;
    sample_count = 4;
    tributary_count = 4;
    tap_rows = 2;
    tap_count = TAPS;
    window_symbols = 5;
    event_slots = EVENT_SLOTS;
    gap_entries = GAP_ENTRIES;
    loop_length = LMS_LOOP;
    register_count = 64;
    profile_word_delays = 8;
    word_ring = WORD_RING;
    restarts = RESTARTS;
    last_kind = EVENT_DELAY;
    for (int lane = 0; lane < lane_count; lane++)
      for (int i = 0; i < SAMPLE_RING; i++)
        sample_tag[lane][i] = -1 << 30;
    for (int i = 0; i < PROFILE_SIZE; i++) begin
      profile_known[i] = 0;
      profile_written[i] = -1 << 30;
    end
    errors = 0;
    reported = 0;
    processed_words = 0;
    alternative_words = 0;
    saturated_samples = 0;
    error_power = 0;
    sample_power = 0;
    sweeps_done = 0;
    fixed_offset = 0;
    reset_epoch();
  endfunction

  initial
    power_up();

  // ------------------------------------------------------------------------
  // Configuration writes
  // ------------------------------------------------------------------------
  function automatic void add_event(int word, int kind, int index, int value);
    int slot;
    slot = -1;
    for (int i = 0; i < event_slots; i++)
      if (slot < 0 && !event_live[i])
        slot = i;
    if (slot < 0) begin
      fail("event table full");
      return;
    end
    event_word[slot] = word;
    event_kind[slot] = kind;
    event_index[slot] = index;
    event_value[slot] = value;
    event_live[slot] = 1;
  endfunction

  function automatic bit sweep_busy(int edge_number);
    return sweep_live && edge_number <= sweep_last_word;
  endfunction

  function automatic void config_write(int edge_number, logic [15:0] address,
                                       logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] merged;
    int          slot;
    int          effect;
    int          window;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (address[15:8] != 0)
      return;
    slot = address[7:2];
    register_before[slot] = register_value[slot];
    register_edge[slot] = edge_number;
    merged = (register_value[slot] & ~mask) | (data & mask);
    effect = edge_number + CONFIG_TO_OUT;
    if (effect <= last_processed)
      fail($sformatf("write at edge %0d arrives after word %0d was checked", edge_number, effect));
    case (address[7:0] & 8'hFC)
      8'h04: begin
        register_value[slot] = merged & 32'h1;
        add_event(effect, EVENT_LMS, 0, merged[0]);
        if ((data & mask & 32'h2) != 0)
          add_event(effect, EVENT_CLEAR, 0, 0);
      end
      8'h08: begin
        register_value[slot] = merged & 32'hF;
        add_event(effect, EVENT_MU, 0, merged[3:0]);
      end
      8'h14: register_value[slot] = merged & 32'h3F07;
      8'h40: register_value[slot] = merged & 32'hFF8;
      8'h44: register_value[slot] = merged & 32'h1FF;
      8'h48: begin
        if ((data & mask & 32'h1) != 0)
          start_sweep(edge_number, merged);
        register_value[slot] = merged & 32'hF0F00;
      end
      default: begin
        window = (address[7:0] - 8'h20) >> 2;
        if (address[7:0] >= 8'h20 && window < WINDOWS) begin
          register_value[slot] = merged & 32'hFFF;
          add_event(effect, EVENT_OUTAGE, window, effect + OUTAGE_WORDS - 1);
          add_event(effect + OUTAGE_WORDS, EVENT_DELAY, window, merged[11:0]);
        end
      end
    endcase
  endfunction

  // A read accepted at the edge of a write to the same register returns
  // the old value.
  function automatic logic [31:0] register_read(logic [15:0] address, int edge_number);
    if (edge_number <= register_edge[address[7:2]])
      return register_before[address[7:2]];
    return register_value[address[7:2]];
  endfunction

  function automatic void apply_events(int previous, int word);
    int next;
    for (int i = 0; i < event_slots; i++) begin
      if (event_live[i] && event_word[i] <= previous) begin
        fail($sformatf("configuration event for word %0d was missed", event_word[i]));
        event_live[i] = 0;
      end
    end

    // Words that were not observed take their events in order. Slots are
    // taken lowest first, so the effects of one word go by their kind.
    next = previous + 1;
    while (next <= word) begin
      for (int kind = EVENT_LMS; kind <= last_kind; kind++) begin
        for (int i = 0; i < event_slots; i++) begin
          if (event_live[i] && event_word[i] == next && event_kind[i] == kind) begin
            case (kind)
              EVENT_LMS:    lms_enable = event_value[i];
              EVENT_MU:     mu = event_value[i];
              EVENT_CLEAR:  clear_taps();
              EVENT_OUTAGE: if (event_value[i] > outage_until[event_index[i]])
                              outage_until[event_index[i]] = event_value[i];
              default:      delay[event_index[i]] = event_value[i];
            endcase
            event_live[i] = 0;
          end
        end
      end
      next = next_event_word(next, word);
    end
  endfunction

  function automatic int next_event_word(int after, int word);
    int next;
    next = word + 1;
    for (int i = 0; i < event_slots; i++)
      if (event_live[i] && event_word[i] > after && event_word[i] < next)
        next = event_word[i];
    if (next > word && after < word)
      next = word;
    return next;
  endfunction

  function automatic void clear_taps();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < tap_count; i++)
        acc[lane][i] = 0;
      for (int i = 0; i < loop_length; i++)
        pending_word[lane][i] = -1 << 30;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Probe sweep
  // ------------------------------------------------------------------------
  function automatic void start_sweep(int edge_number, logic [31:0] control);
    int dwell_log2;
    if (sweep_busy(edge_number))
      return;
    if (sweep_live && edge_number <= sweep_last_word + 64)
      fail($sformatf("GO at edge %0d meets the end of a sweep, which is not decided", edge_number));
    dwell_log2 = clamp(control[11:8], 4, 12);
    sweep_live = 1;
    sweep_go = edge_number;
    sweep_start = register_value[16] & 32'hFF8;
    sweep_steps = 8 * ((register_value[17] & 32'h1FF) + 1);
    sweep_dwell = 1 << dwell_log2;
    sweep_shift = control[19:16];
    sweep_last_word = edge_number + CONFIG_TO_OUT
                      + sweep_steps * (SETTLE_WORDS + sweep_dwell) - 1;
    for (int lane = 0; lane < lane_count; lane++)
      for (int q = 0; q < tributary_count; q++)
        correlation[lane][q] = 0;
  endfunction

  function automatic int sweep_step_last(int step);
    return sweep_go + CONFIG_TO_OUT + (step + 1) * (SETTLE_WORDS + sweep_dwell) - 1;
  endfunction

  function automatic void probe_word(int word);
    int     position;
    int     step;
    int     first;
    int     probe_delay;
    int     primary;
    int     alternative;
    int     x;
    int     index;
    bit     valid;
    bit     other;
    longint total;
    int     entry;
    if (!sweep_live)
      return;
    position = word - (sweep_go + CONFIG_TO_OUT);
    if (position < 0)
      return;
    step = position / (SETTLE_WORDS + sweep_dwell);
    if (step >= sweep_steps)
      return;
    first = sweep_go + CONFIG_TO_OUT + step * (SETTLE_WORDS + sweep_dwell) + SETTLE_WORDS;
    if (word < first)
      return;
    probe_delay = (sweep_start + step) % 4096;
    valid = 0;
    if (probe_delay <= DELAY_MAX) begin
      history_start(word, primary, alternative);
      valid = window_symbols_valid(word, probe_delay, primary);
      other = window_symbols_valid(word, probe_delay, alternative);
      if (valid != other)
        fail($sformatf("probe word %0d meets a history restart, which is not decided", word));
    end
    index = 4 * word - REFERENCE_OFFSET - probe_delay;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!valid || !seen_valid[word & (WORD_RING - 1)][lane])
        continue;
      if (lane_hold[lane])
        fail($sformatf("lane %0d is held while the probe accumulates", lane));
      if (!offset_known[lane] || !sample_at(lane, 4 * word - offset[lane], x))
        continue;
      for (int q = 0; q < tributary_count; q++)
        correlation[lane][q] += longint'(x * symbol_level(index, q));
    end
    if (word == sweep_step_last(step)) begin
      total = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int q = 0; q < tributary_count; q++) begin
          total += (correlation[lane][q] < 0) ? -correlation[lane][q] : correlation[lane][q];
          correlation[lane][q] = 0;
        end
      end
      total = total >>> sweep_shift;
      entry = (total > 65535) ? 65535 : int'(total);
      profile_value[probe_delay] = entry;
      profile_known[probe_delay] = 1;
      if (step % 8 == 7)
        for (int i = 0; i < profile_word_delays; i++)
          profile_written[(sweep_start + step - 7 + i) % 4096] = word;
      if (step == sweep_steps - 1) begin
        sweep_live = 0;
        sweeps_done++;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Observed output words
  // ------------------------------------------------------------------------
  function automatic void observe(int word, logic [7:0] valid, logic [287:0] data);
    int slot;
    slot = word & (WORD_RING - 1);
    seen_word[slot] = word;
    seen_valid[slot] = valid;
    seen_data[slot] = data;
  endfunction

  function automatic int seen_sample(int word, int lane, int sample);
    logic [8:0] bits;
    bits = seen_data[word & (WORD_RING - 1)][36 * lane + 9 * sample +: 9];
    return int'($signed(bits));
  endfunction

  function automatic bit seen_has(int word);
    return seen_word[word & (WORD_RING - 1)] == word;
  endfunction

  // ------------------------------------------------------------------------
  // Estimate of one word
  // ------------------------------------------------------------------------
  typedef int levels_t [WINDOWS][2][4][4];

  function automatic void window_levels(int word, int window, int window_delay,
                                        ref levels_t levels);
    for (int k = 0; k < tap_rows; k++)
      for (int q = 0; q < tributary_count; q++)
        for (int j = 0; j < sample_count; j++)
          levels[window][k][q][j] =
            symbol_level(4 * word + j - REFERENCE_OFFSET - window_delay - k, q);
  endfunction

  function automatic int estimate(int lane, int sample, bit active [WINDOWS],
                                  ref levels_t levels);
    int total;
    total = 0;
    for (int w = 0; w < window_count; w++) begin
      if (!active[w])
        continue;
      for (int k = 0; k < tap_rows; k++)
        for (int q = 0; q < tributary_count; q++)
          total += coefficient(acc[lane][8 * w + 4 * k + q]) * levels[w][k][q][sample];
    end
    return total;
  endfunction

  function automatic void window_state(int word, output bit primary_valid [WINDOWS],
                                       output bit alternative_valid [WINDOWS],
                                       ref levels_t levels);
    int primary;
    int alternative;
    history_start(word, primary, alternative);
    for (int w = 0; w < window_count; w++) begin
      primary_valid[w] = 0;
      alternative_valid[w] = 0;
      if (word <= outage_until[w] || delay[w] > DELAY_MAX)
        continue;
      primary_valid[w] = window_symbols_valid(word, delay[w], primary);
      alternative_valid[w] = window_symbols_valid(word, delay[w], alternative);
      window_levels(word, w, delay[w], levels);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Alignment of a lane from its first valid words
  // ------------------------------------------------------------------------
  function automatic bit offset_matches(int lane, int word, int candidate,
                                        bit active [WINDOWS], ref levels_t levels);
    int x;
    for (int j = 0; j < sample_count; j++) begin
      if (!sample_at(lane, 4 * word + j - candidate, x))
        return 0;
      if (error_sample(x, estimate(lane, j, active, levels)) != seen_sample(word, lane, j))
        return 0;
    end
    return 1;
  endfunction

  function automatic void find_offset(int lane, int word);
    int      nearest;
    int      farthest;
    bit      active [WINDOWS];
    bit      other [WINDOWS];
    levels_t levels;
    levels_t later;
    int      candidates [$];

    if (fixed_offset) begin
      offset_known[lane] = 1;
      offset[lane] = 0;
      return;
    end
    nearest = 4 * word - frontier[lane][(word - EARLIEST_EDGE) & (WORD_RING - 1)] + 3;
    farthest = nearest + LATENCY_REACH;
    window_state(word, active, other, levels);
    for (int candidate = nearest; candidate <= farthest; candidate++)
      if (offset_matches(lane, word, candidate, active, levels))
        candidates.push_back(candidate);

    // Further words narrow a coincidence, with the taps of this word
    for (int i = 1; i < 4 && candidates.size() > 1; i++) begin
      if (!seen_has(word + i) || !seen_valid[(word + i) & (WORD_RING - 1)][lane])
        break;
      window_state(word + i, active, other, later);
      for (int c = candidates.size() - 1; c >= 0; c--)
        if (!offset_matches(lane, word + i, candidates[c], active, later))
          candidates.delete(c);
    end

    offset_known[lane] = 0;
    if (candidates.size() == 0) begin
      fail($sformatf("lane %0d word %0d: no sample alignment explains the first valid word", lane, word));
      return;
    end
    if (candidates.size() > 1) begin
      fail($sformatf("lane %0d word %0d: %0d sample alignments explain the first valid words",
                     lane, word, candidates.size()));
      return;
    end
    offset_known[lane] = 1;
    offset[lane] = candidates[0];
    if (!common_known) begin
      common_known = 1;
      common_offset = offset[lane];
    end else if (offset[lane] != common_offset) begin
      fail($sformatf("lane %0d word %0d: sample n-%0d leaves, the other lanes leave n-%0d",
                     lane, word, offset[lane], common_offset));
    end
  endfunction

  // ------------------------------------------------------------------------
  // One output word
  // ------------------------------------------------------------------------
  function automatic void process(int word);
    bit         active [WINDOWS];
    bit         other [WINDOWS];
    int         previous;
    bit         ambiguous;
    bit         valid;
    bit         any_valid;
    bit         match;
    int         slot;
    int         x [4];
    int         e [4];
    int         alternative_e [4];
    int         seen;
    int         g;
    levels_t    levels;

    if (!seen_has(word)) begin
      fail($sformatf("word %0d was not observed", word));
      return;
    end
    if (word <= last_processed)
      return;
    previous = last_processed;
    last_processed = word;
    processed_words++;

    // Configuration and taps in force
    apply_events(previous, word);
    for (int lane = 0; lane < lane_count; lane++) begin
      slot = (word - LMS_LOOP) % LMS_LOOP;
      if (slot < 0)
        slot += LMS_LOOP;
      if (pending_word[lane][slot] == word - LMS_LOOP) begin
        for (int i = 0; i < tap_count; i++)
          acc[lane][i] = add28(acc[lane][i], pending[lane][slot][i]);
      end
      pending_word[lane][slot] = -1 << 30;
    end
    tap_history_word[word & (WORD_RING - 1)] = word;
    tap_history[word & (WORD_RING - 1)] = acc;

    // Windows
    window_state(word, active, other, levels);
    ambiguous = 0;
    for (int w = 0; w < window_count; w++)
      if (active[w] != other[w])
        ambiguous = 1;

    // Lanes
    any_valid = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      valid = seen_valid[word & (WORD_RING - 1)][lane];
      if (!valid) begin
        if (seen_data[word & (WORD_RING - 1)][36 * lane +: 36] != 36'd0)
          fail($sformatf("word %0d lane %0d: invalid lane gives nonzero samples", word, lane));
        lane_was_valid[lane] = 0;
        lane_hold[lane] = 0;
        continue;
      end
      any_valid = 1;
      if (!lane_was_valid[lane] || !offset_known[lane])
        find_offset(lane, word);
      lane_was_valid[lane] = 1;
      if (!offset_known[lane] || lane_hold[lane]) begin
        if (lms_enable != 0 && lane_hold[lane])
          fail($sformatf("lane %0d is held while LMS updates its taps", lane));
        continue;
      end

      for (int j = 0; j < sample_count; j++) begin
        if (!sample_at(lane, 4 * word + j - offset[lane], x[j])) begin
          fail($sformatf("word %0d lane %0d: sample %0d was never driven", word, lane,
                         4 * word + j - offset[lane]));
          x[j] = 0;
        end
        e[j] = error_sample(x[j], estimate(lane, j, active, levels));
      end

      match = 1;
      for (int j = 0; j < sample_count; j++)
        if (seen_sample(word, lane, j) != e[j])
          match = 0;
      if (!match && ambiguous) begin
        for (int j = 0; j < sample_count; j++)
          alternative_e[j] = error_sample(x[j], estimate(lane, j, other, levels));
        match = 1;
        for (int j = 0; j < sample_count; j++)
          if (seen_sample(word, lane, j) != alternative_e[j])
            match = 0;
        if (match) begin
          alternative_words++;
          e = alternative_e;
        end
      end
      if (!match) begin
        seen = 0;
        for (int j = 0; j < sample_count; j++)
          if (seen_sample(word, lane, j) != e[j])
            seen = j;
        fail($sformatf("word %0d lane %0d sample %0d: expected %0d, got %0d (x %0d)",
                       word, lane, seen, e[seen], seen_sample(word, lane, seen), x[seen]));
      end
      for (int j = 0; j < sample_count; j++) begin
        if (e[j] == 255 || e[j] == -256)
          saturated_samples++;
        error_power += longint'(e[j] * e[j]);
        sample_power += longint'(16 * x[j] * x[j]);
      end

      // Sign-error update, in force ten words later
      slot = word % LMS_LOOP;
      if (slot < 0)
        slot += LMS_LOOP;
      if (lms_enable != 0) begin
        if (ambiguous)
          fail($sformatf("word %0d: LMS update on a history restart, which is not decided", word));
        for (int i = 0; i < tap_count; i++)
          pending[lane][slot][i] = 0;
        for (int w = 0; w < window_count; w++) begin
          if (!active[w])
            continue;
          for (int k = 0; k < tap_rows; k++)
            for (int q = 0; q < tributary_count; q++) begin
              g = 0;
              for (int j = 0; j < sample_count; j++)
                g += sign_of(e[j]) * levels[w][k][q][j];
              pending[lane][slot][8 * w + 4 * k + q] = g * (1 << mu);
            end
        end
        pending_word[lane][slot] = word;
      end
    end
    if (!any_valid)
      common_known = 0;

    probe_word(word);
  endfunction

  function automatic int words_checked();
    return processed_words;
  endfunction

  // ------------------------------------------------------------------------
  // Tap readback
  // ------------------------------------------------------------------------
  function automatic bit tap_seen(int lane, int index, int value, int first, int last);
    for (int word = first; word <= last; word++) begin
      if (tap_history_word[word & (WORD_RING - 1)] != word)
        continue;
      if (tap_history[word & (WORD_RING - 1)][lane][index] == value)
        return 1;
    end
    return 0;
  endfunction

endmodule
