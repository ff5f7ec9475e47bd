// ==========================================================================
// scoreboard_check_tb.sv
// Testbench scoreboard against reference model vectors
// ==========================================================================

module scoreboard_check_tb;
  import alunite_pkg::*;

  localparam int MAX_WORDS  = 4096;
  localparam int MAX_WRITES = 256;
  localparam int TAPS       = WINDOWS * 8;

  logic [31:0]  setup    [16];
  logic [32:0]  tx       [MAX_WORDS];
  logic [63:0]  writes   [MAX_WRITES];
  logic [231:0] lanes    [MAX_WORDS];
  logic [295:0] expected [MAX_WORDS];
  logic [288:0] other    [MAX_WORDS];
  logic [51:0]  profile  [MAX_WORDS + 1];
  logic [27:0]  taps     [LANES * TAPS];

  alunite_rc_scoreboard score ();

  initial begin : check
    string       folder;
    string       name;
    int          alternative;
    int          first;
    int          end_word;
    int          write_count;
    int          next_write;
    int          entries;
    int          delay;
    int          mismatches;
    logic [63:0] request;
    logic [295:0] line;
    logic [287:0] data;

    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("scenario=%s", name))
      name = "workload";
    if (!$value$plusargs("alternative=%d", alternative))
      alternative = 0;

    for (int i = 0; i < MAX_WRITES; i++)
      writes[i] = '1;
    for (int i = 0; i <= MAX_WORDS; i++)
      profile[i] = '1;
    $readmemh({folder, "/", name, "_setup.hex"}, setup);
    $readmemh({folder, "/", name, "_tx.hex"}, tx);
    $readmemh({folder, "/", name, "_writes.hex"}, writes);
    $readmemh({folder, "/", name, "_lane.hex"}, lanes);
    $readmemh({folder, "/", name, "_out.hex"}, expected);
    if (alternative != 0)
      $readmemh({folder, "/", name, "_alt.hex"}, other);
    $readmemh({folder, "/", name, "_profile.hex"}, profile);
    $readmemh({folder, "/", name, "_taps.hex"}, taps);
    first = setup[0];
    end_word = setup[1];
    write_count = setup[5];

    score.power_up();
    score.fixed_offset = 1;
    next_write = 0;

    // Word by word, in the order the design sees its inputs
    for (int t = 0; t < end_word; t++) begin
      if (t >= 3)
        score.take_tx(t, tx[t][32], tx[t][31:0]);
      while (next_write < write_count && int'(writes[next_write][63:52]) == t) begin
        request = writes[next_write];
        score.config_write(t, request[47:32], request[31:0], request[51:48]);
        next_write++;
      end
      if (t < first)
        continue;
      for (int lane = 0; lane < LANES; lane++)
        for (int j = 0; j < 4; j++)
          score.record_sample(lane, 4 * t + j,
                              int'($signed(lanes[t - first][28 * lane + 7 * j +: 7])));
      line = expected[t - first];
      data = line[287:0];
      if (alternative != 0 && other[t - first][288])
        data = other[t - first][287:0];
      score.observe(t, line[295:288], data);
      score.process(t);
    end

    // Profile and taps at the end
    mismatches = 0;
    entries = 0;
    for (int i = 0; i <= MAX_WORDS && profile[i] != '1; i++) begin
      delay = profile[i][27:16];
      entries++;
      if (!score.profile_known[delay] || score.profile_value[delay] != int'(profile[i][15:0])) begin
        $display("ERROR profile delay %0d: model %0d, scoreboard %0d", delay,
                 profile[i][15:0], score.profile_value[delay]);
        mismatches++;
      end
      if (profile[i][48] && score.profile_written[delay] != int'(profile[i][47:28])) begin
        $display("ERROR profile delay %0d written at word %0d, scoreboard %0d", delay,
                 profile[i][47:28], score.profile_written[delay]);
        mismatches++;
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < TAPS; i++)
        if (score.acc[lane][i] != int'($signed(taps[lane * TAPS + i]))) begin
          $display("ERROR lane %0d tap %0d: model %0d, scoreboard %0d", lane, i,
                   $signed(taps[lane * TAPS + i]), score.acc[lane][i]);
          mismatches++;
        end

    $display("scenario %s: %0d words, %0d alternative words, %0d profile entries, %0d saturated samples",
             name, score.processed_words, score.alternative_words, entries, score.saturated_samples);
    if (score.errors == 0 && mismatches == 0 && score.processed_words == end_word - first)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL %0d word errors, %0d end mismatches", score.errors, mismatches);
    $finish;
  end

endmodule
