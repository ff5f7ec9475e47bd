// ==========================================================================
// history_tb.sv
// Slot schedule, window symbols and gap record
// ==========================================================================

module history_tb;

  // ------------------------------------------------------------------------
  // Windows under test
  // ------------------------------------------------------------------------
  // Three runs of 16 consecutive delays (every offset within a slot), both
  // ends of the range and two delays above it.
  localparam int COPIES = 50;

  function automatic int delay_of(input int copy);
    if (copy < 16) begin
      delay_of = copy;
    end else if (copy < 32) begin
      delay_of = 1987 + copy - 16;
    end else if (copy < 48) begin
      delay_of = 3984 + copy - 32;
    end else if (copy == 48) begin
      delay_of = 4000;
    end else begin
      delay_of = 4095;
    end
  endfunction

  localparam int LAST_EDGE = 17500;

  // ------------------------------------------------------------------------
  // Transmit pattern
  // ------------------------------------------------------------------------
  // Symbol n carries an 8-bit hash of n, so that every window symbol names
  // the symbol index it came from.
  function automatic logic [7:0] symbol_hash(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9E3779B1;
    symbol_hash = mixed[31:24] ^ mixed[15:8];
  endfunction

  function automatic logic [31:0] tx_word(input int cycle);
    for (int s = 0; s < 4; s++) begin
      tx_word[8*s +: 8] = symbol_hash(4 * cycle + s);
    end
  endfunction

  // Gap runs: the first taken edge, a single idle edge, a short run, two
  // close runs, five runs within 1040 edges (overflow), later runs, a long
  // run, entry reuse after expiry, and both sides of the 1040-edge limit.
  function automatic logic tx_valid_at(input int cycle);
    tx_valid_at = 1'b1;
    if (cycle == 3 || cycle == 1000) begin
      tx_valid_at = 1'b0;
    end
    if (cycle >= 1500 && cycle <= 1502) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 2600 || cycle == 2602) begin
      tx_valid_at = 1'b0;
    end
    if (cycle >= 4000 && cycle <= 4008 && cycle % 2 == 0) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 5500 || cycle == 6700) begin
      tx_valid_at = 1'b0;
    end
    if (cycle >= 7500 && cycle <= 7520) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 8000 || cycle == 8500 || cycle == 9000 || cycle == 9500) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 10000 || cycle == 10100 || cycle == 10200) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 12000 || cycle == 12100 || cycle == 12200 || cycle == 12300 || cycle == 13040) begin
      tx_valid_at = 1'b0;
    end
    if (cycle == 15000 || cycle == 15100 || cycle == 15200 || cycle == 15300 || cycle == 16041) begin
      tx_valid_at = 1'b0;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic                          clk = 1'b0;
  logic                          reset_n = 1'b0;
  logic                          tx_valid = 1'b1;
  logic [31:0]                   tx_data = '0;
  logic                          tx_taken;
  logic                          tx_valid_taken;
  logic [1:0]                    slot_phase;
  logic [7:0]                    write_address;
  logic [7:0]                    read_base;
  logic [63:0]                   history_word;
  logic [3:0][10:0]              run_start_age;
  logic [3:0][10:0]              run_end_age;
  logic [10:0]                   history_end_age;
  logic [COPIES-1:0][39:0]       window_data;
  logic [COPIES-1:0]             window_valid;

  always #500ps clk = ~clk;

  top_history_write u_history_write (
    .clk            (clk),
    .reset_n        (reset_n),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_taken       (tx_taken),
    .tx_valid_taken (tx_valid_taken),
    .slot_phase     (slot_phase),
    .write_address  (write_address),
    .read_base      (read_base),
    .write_data     (history_word)
  );

  top_gap_record u_gap_record (
    .clk             (clk),
    .reset_n         (reset_n),
    .tx_taken        (tx_taken),
    .tx_valid_taken  (tx_valid_taken),
    .run_start_age   (run_start_age),
    .run_end_age     (run_end_age),
    .history_end_age (history_end_age)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    top_window_readout u_readout (
      .clk             (clk),
      .delay           (12'(delay_of(copy))),
      .outage          (1'b0),
      .slot_phase      (slot_phase),
      .write_address   (write_address),
      .read_base       (read_base),
      .write_data      (history_word),
      .run_start_age   (run_start_age),
      .run_end_age     (run_end_age),
      .history_end_age (history_end_age),
      .window_data     (window_data[copy]),
      .window_valid    (window_valid[copy])
    );
  end

  // ------------------------------------------------------------------------
  // Reference history start
  // ------------------------------------------------------------------------
  // The record as the specification words it: four entries, an entry is
  // free when unused or its run ended before c - 1040, overflow clears it
  // and moves the history start past the run.
  bit valid_log [LAST_EDGE + 2];
  int history_start = 1 << 30;
  bit start_pending = 1'b1;
  int entry_end [4];
  bit entry_used [4];
  bit entry_open [4];
  int overflows = 0;

  function automatic void record_edge(input int cycle, input bit valid);
    bit found;
    valid_log[cycle] = valid;
    if (cycle == 3) begin
      history_start = 3;
      start_pending = 1'b0;
      for (int k = 0; k < 4; k++) begin
        entry_used[k] = 1'b0;
        entry_open[k] = 1'b0;
      end
    end
    if (!valid && (cycle == 3 || valid_log[cycle-1])) begin
      found = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (!found && (!entry_used[k] || (!entry_open[k] && entry_end[k] < cycle - 1040))) begin
          found         = 1'b1;
          entry_used[k] = 1'b1;
          entry_open[k] = 1'b1;
          entry_end[k]  = cycle;
        end
      end
      if (!found) begin
        overflows++;
        start_pending = 1'b1;
        for (int k = 0; k < 4; k++) begin
          entry_used[k] = 1'b0;
          entry_open[k] = 1'b0;
        end
      end
    end else if (!valid) begin
      for (int k = 0; k < 4; k++) begin
        if (entry_open[k]) begin
          entry_end[k] = cycle;
        end
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        entry_open[k] = 1'b0;
      end
      if (start_pending) begin
        history_start = cycle;
        start_pending = 1'b0;
      end
    end
  endfunction

  function automatic bit edge_ok(input int cycle);
    edge_ok = cycle >= 3 && valid_log[cycle] && !start_pending && cycle >= history_start;
  endfunction

  // Expected validity of word t, taken from the state after edge t-32
  bit expected_valid [COPIES][64];

  function automatic void expect_word(input int word);
    int d;
    int oldest;
    for (int copy = 0; copy < COPIES; copy++) begin
      d      = delay_of(copy);
      oldest = word - 33 - d / 4;
      expected_valid[copy][word % 64] = d <= 3999 && word - 32 >= 3 && edge_ok(oldest) && edge_ok(oldest + 1);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus and slot schedule checks
  // ------------------------------------------------------------------------
  // edge_now is the number of the last rising edge, edge 0 being the one at
  // which the core reset would first be sampled high.
  int edge_now = -24;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    edge_now = edge_now + 1;

    reset_n  <= edge_now >= 2;
    tx_data  <= tx_word(edge_now + 1);
    tx_valid <= tx_valid_at(edge_now + 1);

    if (edge_now >= 3) begin
      record_edge(edge_now, tx_valid_at(edge_now));
    end
    expect_word(edge_now + 32);

    if (edge_now >= 8) begin
      check_slots();
    end
  end

  task automatic check_slots();
    int phase;
    int word;
    phase = edge_now % 4;
    word  = (edge_now - 5) / 2;
    for (int copy = 0; copy < COPIES; copy++) begin
      logic       enable0;
      logic       write0;
      logic [7:0] address0;
      logic       enable1;
      logic       write1;
      logic [7:0] address1;
      enable0  = bank_enable(copy, 0);
      write0   = bank_write(copy, 0);
      address0 = bank_address(copy, 0);
      enable1  = bank_enable(copy, 1);
      write1   = bank_write(copy, 1);
      address1 = bank_address(copy, 1);
      checks++;
      if (phase == 0 || phase == 2) begin
        if (enable0 || enable1) begin
          errors++;
          $display("edge %0d copy %0d: access in an idle cycle", edge_now, copy);
        end
      end else if (phase == 1) begin
        if (!(enable0 && write0 && enable1 && !write1)) begin
          errors++;
          $display("edge %0d copy %0d: edge 1 mod 4 must write bank 0 and read bank 1", edge_now, copy);
        end else if (address0 != 8'((word / 2) % 256) || history_word != expected_word(word)) begin
          errors++;
          $display("edge %0d copy %0d: wrong history word written", edge_now, copy);
        end
      end else begin
        if (!(enable1 && write1 && enable0 && !write0)) begin
          errors++;
          $display("edge %0d copy %0d: edge 3 mod 4 must write bank 1 and read bank 0", edge_now, copy);
        end else if (address1 != 8'((word / 2) % 256) || history_word != expected_word(word)) begin
          errors++;
          $display("edge %0d copy %0d: wrong history word written", edge_now, copy);
        end
      end
    end
  endtask

  function automatic logic [63:0] expected_word(input int word);
    expected_word = {tx_word(2 * word + 1), tx_word(2 * word)};
  endfunction

  // Bank ports of each copy, by copy and bank
  logic [COPIES-1:0][1:0]      port_enable;
  logic [COPIES-1:0][1:0]      port_write;
  logic [COPIES-1:0][1:0][7:0] port_address;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_ports
    assign port_enable[copy][0]  = g_copy[copy].u_readout.bank0_enable;
    assign port_write[copy][0]   = g_copy[copy].u_readout.bank0_write;
    assign port_address[copy][0] = g_copy[copy].u_readout.bank0_address;
    assign port_enable[copy][1]  = g_copy[copy].u_readout.bank1_enable;
    assign port_write[copy][1]   = g_copy[copy].u_readout.bank1_write;
    assign port_address[copy][1] = g_copy[copy].u_readout.bank1_address;
  end

  function automatic logic bank_enable(input int copy, input int bank);
    bank_enable = port_enable[copy][bank];
  endfunction

  function automatic logic bank_write(input int copy, input int bank);
    bank_write = port_write[copy][bank];
  endfunction

  function automatic logic [7:0] bank_address(input int copy, input int bank);
    bank_address = port_address[copy][bank];
  endfunction

  // ------------------------------------------------------------------------
  // Window checks
  // ------------------------------------------------------------------------
  // A window launched at edge e belongs to output word e+11
  int valid_words [COPIES];
  int gap_words = 0;

  always @(negedge clk) begin
    if (edge_now >= 3 && edge_now <= LAST_EDGE) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        check_window(copy, edge_now + 11);
      end
    end
  end

  task automatic check_window(input int copy, input int word);
    int          d;
    bit          expected;
    logic [39:0] symbols;
    d        = delay_of(copy);
    expected = expected_valid[copy][word % 64];
    checks++;
    if (window_valid[copy] !== expected) begin
      errors++;
      if (errors < 20) begin
        $display("word %0d delay %0d: valid %b, expected %b", word, d, window_valid[copy], expected);
      end
    end
    if (expected) begin
      valid_words[copy]++;
      for (int i = 0; i < 5; i++) begin
        symbols[8*i +: 8] = symbol_hash(4 * word - 129 - d + i);
      end
      checks++;
      if (window_data[copy] !== symbols) begin
        errors++;
        if (errors < 20) begin
          $display("word %0d delay %0d: symbols %h, expected %h", word, d, window_data[copy], symbols);
        end
      end
    end
    if (copy == 0 && word >= 1000 && word < 1100 && !window_valid[copy]) begin
      gap_words++;
    end
  endtask

  // ------------------------------------------------------------------------
  // End of test
  // ------------------------------------------------------------------------
  initial begin
    wait (edge_now == LAST_EDGE);
    @(negedge clk);

    // The single idle edge 1000 touches exactly two words of a zero delay
    checks++;
    if (gap_words != 2) begin
      errors++;
      $display("a single idle edge made %0d zero-delay words invalid, expected 2", gap_words);
    end

    // Two overflows: the five close runs and the run at 13040
    checks++;
    if (overflows != 2) begin
      errors++;
      $display("reference saw %0d overflows, expected 2", overflows);
    end

    for (int copy = 0; copy < COPIES; copy++) begin
      checks++;
      if (delay_of(copy) <= 3999 && valid_words[copy] < 10000) begin
        errors++;
        $display("delay %0d: only %0d valid words", delay_of(copy), valid_words[copy]);
      end
    end

    $display("history_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "history_tb failed");
    end
    $finish;
  end

endmodule
