// ==========================================================================
// alunite_rc_tb.sv
// Self-checking top-level testbench of Alunite-RC
// ==========================================================================

module alunite_rc_tb;
  import alunite_pkg::*;

  // ------------------------------------------------------------------------
  // Bench figures
  // ------------------------------------------------------------------------
  localparam int  LAG            = 16;
  localparam int  REPORT_LIMIT   = 30;
  localparam int  AXI_TIMEOUT    = 400;
  localparam int  NONE           = -(1 << 30);
  localparam int  VECTOR_WORDS   = 4096;
  localparam int  RING           = 256;
  localparam int  MARKER_SLOTS   = 64;
  localparam int  REFLECTIONS    = 4;
  localparam int  TAPS           = WINDOWS * 8;
  localparam real DRIVE          = 0.1;

  localparam int  SOURCE_NOISE   = 0;
  localparam int  SOURCE_VECTOR  = 1;
  localparam int  SOURCE_REFLECT = 2;

  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CTRL         = 16'h0004;
  localparam logic [15:0] REG_MU           = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_TARGET       = 16'h0010;
  localparam logic [15:0] REG_TAP_SELECT   = 16'h0014;
  localparam logic [15:0] REG_TAP_VALUE    = 16'h0018;
  localparam logic [15:0] REG_WIN_DELAY    = 16'h0020;
  localparam logic [15:0] REG_PROBE_START  = 16'h0040;
  localparam logic [15:0] REG_PROBE_COUNT  = 16'h0044;
  localparam logic [15:0] REG_PROBE_CTRL   = 16'h0048;
  localparam logic [15:0] REG_PROBE_STATUS = 16'h004C;
  localparam logic [15:0] REG_LANE_STATUS  = 16'h0100;
  localparam logic [15:0] REG_PROFILE      = 16'h4000;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------
  logic         core_clk;
  logic         core_rst_n;
  logic         scan_clk;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

  logic         lane_clk   [LANES];
  logic         lane_rst_n [LANES];
  logic [27:0]  lane_data  [LANES];
  logic [3:0]   lane_mark  [LANES];

  logic         tx_valid;
  logic [31:0]  tx_data;
  wire  [7:0]   out_valid;
  wire  [287:0] out_data;

  wire          axi_aclk;
  logic         axi_awvalid;
  wire          axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [15:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  alunite_rc dut (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_mark  (lane_mark[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_mark  (lane_mark[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_mark  (lane_mark[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_mark  (lane_mark[3]),
    .lane4_clk   (lane_clk[4]),
    .lane4_rst_n (lane_rst_n[4]),
    .lane4_data  (lane_data[4]),
    .lane4_mark  (lane_mark[4]),
    .lane5_clk   (lane_clk[5]),
    .lane5_rst_n (lane_rst_n[5]),
    .lane5_data  (lane_data[5]),
    .lane5_mark  (lane_mark[5]),
    .lane6_clk   (lane_clk[6]),
    .lane6_rst_n (lane_rst_n[6]),
    .lane6_data  (lane_data[6]),
    .lane6_mark  (lane_mark[6]),
    .lane7_clk   (lane_clk[7]),
    .lane7_rst_n (lane_rst_n[7]),
    .lane7_data  (lane_data[7]),
    .lane7_mark  (lane_mark[7]),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .axi_aclk    (axi_aclk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (3'b000),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (3'b000),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  alunite_rc_scoreboard score ();

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------
  // Loop bounds are variables, since constant loops are unrolled into every
  // inlined task call and the compiled bench grows past a usable size.
  int           lane_count;
  int           marker_slots;

  string        test_name;
  string        cases;
  int           seed;
  int unsigned  random_state;
  int unsigned  salt;
  real          period;
  real          scan_period;
  bit           clocks_on;

  int           cycle;
  int           r_cycle;
  real          release_time;
  real          release_ahead;
  bit           epoch_live;
  int           reset_age;
  real          edge_time [RING];
  int           last_cfg_cycle;

  real          lane_period [LANES];
  real          lane_phase  [LANES];
  real          lane_jump   [LANES];
  int           lane_skew   [LANES];
  int           lane_next   [LANES];
  int           lane_reset_age [LANES];
  int           pins_marker [LANES];
  int           pins_last   [LANES];
  int           lane_frontier [LANES];
  real          lane_edge_at  [LANES];
  int           last_position [LANES];
  logic [31:0]  last_lane_status [LANES];
  logic [31:0]  last_status;
  int           marker_drop  [LANES];
  int           marker_extra [LANES];
  real          marker_time  [LANES][MARKER_SLOTS];
  int           marker_index [LANES][MARKER_SLOTS];

  int           source_mode;
  bit           drive_known;
  int           drive_offset;
  int           reflection_count;
  int           reflection_delay [REFLECTIONS];
  int           reflection_weight [LANES][REFLECTIONS][2][4];

  int           tx_gap_count;
  int           tx_gap_first [16];
  int           tx_gap_last  [16];
  bit           tx_vector;

  logic [31:0]  vector_setup [16];
  logic [32:0]  vector_tx    [VECTOR_WORDS];
  logic [231:0] vector_lane  [VECTOR_WORDS];
  logic [295:0] vector_out   [VECTOR_WORDS];
  bit           vector_check;
  int           vector_first;
  int           vector_end;
  int           vector_errors;
  longint       vector_samples;

  logic [7:0]   keep_valid;
  logic [7:0]   keep_invalid;
  int           drop_word;
  logic [7:0]   drop_before;
  int           last_write_waits;
  int           last_read_waits;

  bit           pre_awready;
  bit           pre_wready;
  bit           pre_bvalid;
  bit           pre_bready;
  logic [1:0]   pre_bresp;
  bit           pre_arready;
  bit           pre_rvalid;
  bit           pre_rready;
  logic [31:0]  pre_rdata;
  logic [1:0]   pre_rresp;
  bit           axi_abort;
  bit           axi_hold;
  int           write_requests;
  int           write_served;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe_bits;
  logic [1:0]   served_bresp;
  int           served_write_edge;
  int           read_requests;
  int           read_served;
  logic [15:0]  read_address;
  logic [31:0]  served_rdata;
  logic [1:0]   served_rresp;
  int           served_read_edge;

  int           errors;
  int           reported;
  int           latency_low;
  int           latency_high;
  bit           started;
  bit           flush_request;
  bit           reset_acted;
  real          watchdog;

  // ------------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR %0t word %0d: %s", $realtime, cycle - r_cycle, text);
      reported++;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0t word %0d: %s", $realtime, cycle - r_cycle, text);
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ------------------------------------------------------------------------
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return mix(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_real();
    int fraction;
    fraction = int'(random_word() >> 8);
    return real'(fraction) / 16777216.0;
  endfunction

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    return (result < 0) ? result + base : result;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // ------------------------------------------------------------------------
  // Received samples
  // ------------------------------------------------------------------------
  function automatic int noise_sample(int lane, int index);
    int unsigned hash;
    hash = mix(unsigned'(index) * 32'h9E3779B9 ^ (unsigned'(lane) << 27) ^ salt);
    return int'(hash[6:0]) - 64;
  endfunction

  function automatic int small_noise(int lane, int index);
    int unsigned hash;
    hash = mix(unsigned'(index) * 32'h85EBCA77 ^ (unsigned'(lane) << 27) ^ ~salt);
    return int'(hash % 5) - 2;
  endfunction

  function automatic int reflected_sample(int lane, int n, int index);
    int total;
    int symbol;
    total = small_noise(lane, index);
    for (int r = 0; r < reflection_count; r++)
      for (int k = 0; k < 2; k++) begin
        symbol = n - 128 - reflection_delay[r] - k;
        if (score.symbol_valid(symbol, NONE))
          for (int q = 0; q < 4; q++)
            total += reflection_weight[lane][r][k][q] * score.symbol_level(symbol, q);
      end
    return clamp(total, -64, 63);
  endfunction

  function automatic int lane_value(int lane, int index);
    int           n;
    logic [231:0] row;
    if (drive_known) begin
      n = index + drive_offset;
      if (source_mode == SOURCE_VECTOR && n >= 4 * vector_first && n < 4 * vector_end) begin
        row = vector_lane[(n >> 2) - vector_first];
        return int'($signed(row[28 * lane + 7 * (n & 3) +: 7]));
      end
      if (source_mode == SOURCE_REFLECT)
        return reflected_sample(lane, n, index);
    end
    return noise_sample(lane, index);
  endfunction

  function automatic bit marker_at(int lane, int index);
    if (index == marker_extra[lane])
      return 1;
    return modulo(index, MARKER_PERIOD) == 0 && index != marker_drop[lane];
  endfunction

  // The word on the pins is sampled at this rising edge of the lane clock.
  function automatic void lane_sampled(int lane);
    int slot;
    if (pins_marker[lane] != NONE) begin
      slot = (pins_marker[lane] >>> 7) & (MARKER_SLOTS - 1);
      marker_time[lane][slot] = $realtime;
      marker_index[lane][slot] = pins_marker[lane];
    end
    lane_frontier[lane] = pins_last[lane];
    lane_edge_at[lane] = $realtime;
  endfunction

  function automatic void lane_drive(int lane);
    logic [27:0] data;
    logic [3:0]  mark;
    int          index;
    int          x;
    pins_marker[lane] = NONE;
    for (int j = 0; j < 4; j++) begin
      index = lane_next[lane] + j - lane_skew[lane];
      x = lane_value(lane, index);
      data[7 * j +: 7] = x[6:0];
      mark[j] = marker_at(lane, index);
      if (mark[j] && modulo(index, MARKER_PERIOD) == 0)
        pins_marker[lane] = index;
      score.record_sample(lane, index, x);
    end
    pins_last[lane] = lane_next[lane] + 3 - lane_skew[lane];
    lane_next[lane] += 4;
    lane_data[lane] = data;
    lane_mark[lane] = mark;
  endfunction

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin : core_clock
    core_clk = 0;
    wait (clocks_on);
    forever begin
      core_clk = 1;
      cycle++;
      edge_time[cycle % RING] = $realtime;
      #(DRIVE * period);
      drive_tx();
      #((0.5 - DRIVE) * period);
      core_clk = 0;
      #(0.45 * period);
      monitor();
      #(0.05 * period);
    end
  end

  // scan_clk keeps its own 100 MHz whatever the core period, since every
  // grade shifts at the same rate.
  initial begin : scan_clock
    scan_clk = 0;
    wait (clocks_on);
    forever begin
      #(0.5 * scan_period);
      scan_clk = ~scan_clk;
    end
  end

  // lane_jump accumulates the phase steps that a run asks for, and each lane
  // delays its clock by what it has not applied yet. A step that carries the
  // phase past a core period skips a word, so that it moves the phase and
  // does not add a word of skew.
  for (genvar k = 0; k < LANES; k++) begin : lane_source
    initial begin
      real applied;
      real step;
      applied = 0.0;
      lane_clk[k] = 0;
      lane_data[k] = '0;
      lane_mark[k] = '0;
      wait (clocks_on);
      #(lane_phase[k]);
      forever begin
        lane_clk[k] = 1;
        lane_sampled(k);
        #(DRIVE * lane_period[k]);
        lane_drive(k);
        #((0.5 - DRIVE) * lane_period[k]);
        lane_clk[k] = 0;
        step = lane_jump[k] - applied;
        applied = lane_jump[k];
        if (step > 0.0 && modulo_real(lane_edge_at[k]) + step >= period)
          lane_next[k] += 4;
        #(0.5 * lane_period[k] + step);
      end
    end
  end

  always @(posedge axi_aclk)
    last_cfg_cycle = cycle;

  // ------------------------------------------------------------------------
  // Scan controls
  // ------------------------------------------------------------------------
  // scan_en is timed as a static input in functional mode, with no hold
  // relation to any clock, so every run holds it and test_mode low from
  // time zero to the end. Both are set low at their declarations, so that
  // the first check does not meet an unset value.
  initial begin : scan_static
    forever begin
      assert (scan_en === 1'b0 && test_mode === 1'b0)
        else fail($sformatf("scan_en %b and test_mode %b in a functional run", scan_en,
                            test_mode));
      @(scan_en or test_mode);
    end
  end

  // ------------------------------------------------------------------------
  // Transmit words
  // ------------------------------------------------------------------------
  function automatic void drive_tx();
    int          edge_number;
    bit          valid;
    logic [31:0] data;
    edge_number = cycle + 1 - r_cycle;
    valid = 1;
    data = mix(unsigned'(edge_number) * 32'hC2B2AE35 ^ salt);
    for (int i = 0; i < tx_gap_count; i++)
      if (edge_number >= tx_gap_first[i] && edge_number <= tx_gap_last[i])
        valid = 0;
    if (tx_vector && edge_number >= 0 && edge_number < vector_end) begin
      valid = vector_tx[edge_number][32];
      data = vector_tx[edge_number][31:0];
    end
    tx_valid = valid;
    tx_data = data;
    if (epoch_live && edge_number >= 3)
      score.take_tx(edge_number, valid, data);
  endfunction

  // ------------------------------------------------------------------------
  // Output monitor, just before each core edge
  // ------------------------------------------------------------------------
  function automatic void monitor();
    int word;
    int lag_now;
    pre_awready = axi_awready;
    pre_wready = axi_wready;
    pre_bvalid = axi_bvalid;
    pre_bready = axi_bready;
    pre_bresp = axi_bresp;
    pre_arready = axi_arready;
    pre_rvalid = axi_rvalid;
    pre_rready = axi_rready;
    pre_rdata = axi_rdata;
    pre_rresp = axi_rresp;

    // Write channel rules, once the first reset has acted
    if (reset_acted) begin
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
        fail("write address ready without both valids");
      if (axi_awready === 1'b1 && axi_bvalid === 1'b1 && !axi_bready)
        fail("write accepted while a response is waiting");
    end

    for (int k = 0; k < lane_count; k++)
      if (lane_reset_age[k] >= 0)
        lane_reset_age[k]++;

    // Core reset held
    if (reset_age >= 0) begin
      reset_age++;
      if (reset_age >= 8) begin
        reset_acted = 1;
        if (out_valid !== 8'h00 || out_data !== '0)
          fail("output not zero while the core reset is held");
        if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0
            || axi_bresp !== 2'b00 || axi_rresp !== 2'b00 || axi_rdata !== 32'h0)
          fail("AXI outputs not low while the core reset is held");
      end
    end

    if (!epoch_live)
      return;
    word = cycle - r_cycle;
    if (word < 0)
      return;

    // cfg_clk phase after the release
    if (word >= 4 && last_cfg_cycle == cycle && word % 2 != 0)
      fail($sformatf("axi_aclk rose at edge r + %0d", word));
    if (word >= 4 && last_cfg_cycle != cycle && word % 2 == 0)
      fail($sformatf("axi_aclk did not rise at edge r + %0d", word));

    score.observe(word, out_valid, out_data);
    for (int k = 0; k < lane_count; k++)
      score.note_frontier(k, word, lane_frontier[k]);
    lag_now = flush_request ? 4 : LAG;
    for (int t = score.last_processed + 1; t <= word - lag_now; t++)
      if (score.seen_has(t))
        score.process(t);
    flush_request = 0;
    if (!drive_known && score.common_known)
      learn_offset();

    if ((^out_valid) === 1'bx)
      fail("out_valid unknown");
    for (int k = 0; k < lane_count; k++) begin
      if (keep_valid[k] && out_valid[k] !== 1'b1)
        fail($sformatf("lane %0d dropped out_valid", k));
      if (keep_invalid[k] && out_valid[k] !== 1'b0)
        fail($sformatf("lane %0d valid while it should be held", k));
      if (lane_reset_age[k] >= 8 && out_valid[k] !== 1'b0)
        fail($sformatf("lane %0d valid while its reset is held", k));
    end
    if (drop_word != NONE && word == drop_word && out_valid !== 8'h00)
      fail($sformatf("out_valid %h at the first word after REALIGN", out_valid));
    if (drop_word != NONE && word == drop_word - 1 && out_valid !== drop_before)
      fail($sformatf("out_valid %h in the last word before REALIGN", out_valid));

    if (vector_check && word >= vector_first && word < vector_end)
      compare_vector(word);
  endfunction

  function automatic void learn_offset();
    int latest;
    drive_known = 1;
    drive_offset = score.common_offset;
    if (source_mode == SOURCE_VECTOR) begin
      latest = NONE;
      for (int k = 0; k < lane_count; k++)
        if (lane_next[k] - lane_skew[k] > latest)
          latest = lane_next[k] - lane_skew[k];
      if (latest + drive_offset >= 4 * vector_first)
        fail("alignment came too late to lay the vectors on the lanes");
    end
  endfunction

  function automatic void compare_vector(int word);
    logic [295:0] expected;
    expected = vector_out[word - vector_first];
    vector_samples += 4 * $countones(out_valid);
    if (out_valid !== expected[295:288] || out_data !== expected[287:0]) begin
      vector_errors++;
      for (int k = 0; k < lane_count; k++)
        for (int j = 0; j < 4; j++)
          if (out_data[36 * k + 9 * j +: 9] !== expected[36 * k + 9 * j +: 9]
              || out_valid[k] !== expected[288 + k]) begin
            if (vector_errors <= 10 && j == 0)
              fail($sformatf("vector word %0d lane %0d: expected valid %b data %h, got %b %h",
                             word, k, expected[288 + k], expected[36 * k +: 36],
                             out_valid[k], out_data[36 * k +: 36]));
          end
    end
  endfunction

  // ------------------------------------------------------------------------
  // AXI master
  // ------------------------------------------------------------------------
  function automatic bit axi_stop();
    return axi_abort && !axi_hold;
  endfunction

  // One process drives each channel, so that its checks and the scoreboard
  // hook exist once in the compiled bench. A request is a ticket: the client
  // counts requests and the server counts the requests it has served.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output int accepted);
    int ticket;
    wait (write_served == write_requests);
    write_address = address;
    write_data = data;
    write_strobe_bits = strobe;
    ticket = write_requests + 1;
    write_requests = ticket;
    wait (write_served == ticket);
    response = served_bresp;
    accepted = served_write_edge;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response, output int accepted);
    int ticket;
    wait (read_served == read_requests);
    read_address = address;
    ticket = read_requests + 1;
    read_requests = ticket;
    wait (read_served == ticket);
    data = served_rdata;
    response = served_rresp;
    accepted = served_read_edge;
  endtask

  initial begin : write_server
    int waited;
    int accepted;
    write_served = 0;
    forever begin
      wait (write_requests != write_served);
      served_bresp = 2'bxx;
      accepted = NONE;
      @(posedge axi_aclk);
      #(DRIVE * period);
      axi_awaddr = write_address;
      axi_wdata = write_data;
      axi_wstrb = write_strobe_bits;
      axi_awvalid = 1;
      axi_wvalid = 1;
      waited = 0;
      do begin
        @(posedge axi_aclk);
        waited++;
      end while (!(pre_awready && pre_wready) && waited < AXI_TIMEOUT && !axi_stop());
      last_write_waits = waited;
      if (pre_awready && pre_wready) begin
        accepted = cycle - r_cycle;
        if (epoch_live)
          score.config_write(accepted, write_address, write_data, write_strobe_bits);
      end
      #(DRIVE * period);
      axi_awvalid = 0;
      axi_wvalid = 0;
      if (accepted == NONE) begin
        if (!axi_stop())
          fail($sformatf("write to %h never accepted", write_address));
      end else begin
        waited = 0;
        do begin
          @(posedge axi_aclk);
          waited++;
        end while (!(pre_bvalid && pre_bready) && waited < AXI_TIMEOUT && !axi_stop());
        if (pre_bvalid && pre_bready)
          served_bresp = pre_bresp;
        else if (!axi_stop())
          fail($sformatf("write to %h got no response", write_address));
        #(DRIVE * period);
      end
      served_write_edge = accepted;
      write_served++;
    end
  end

  initial begin : read_server
    int waited;
    int accepted;
    read_served = 0;
    forever begin
      wait (read_requests != read_served);
      served_rdata = 'x;
      served_rresp = 2'bxx;
      accepted = NONE;
      @(posedge axi_aclk);
      #(DRIVE * period);
      axi_araddr = read_address;
      axi_arvalid = 1;
      waited = 0;
      do begin
        @(posedge axi_aclk);
        waited++;
      end while (!pre_arready && waited < AXI_TIMEOUT && !axi_stop());
      last_read_waits = waited;
      if (pre_arready)
        accepted = cycle - r_cycle;
      #(DRIVE * period);
      axi_arvalid = 0;
      if (accepted == NONE) begin
        if (!axi_stop())
          fail($sformatf("read of %h never accepted", read_address));
      end else begin
        waited = 0;
        do begin
          @(posedge axi_aclk);
          waited++;
        end while (!(pre_rvalid && pre_rready) && waited < AXI_TIMEOUT && !axi_stop());
        if (pre_rvalid && pre_rready) begin
          served_rdata = pre_rdata;
          served_rresp = pre_rresp;
        end else if (!axi_stop()) begin
          fail($sformatf("read of %h got no data", read_address));
        end
        #(DRIVE * period);
      end
      served_read_edge = accepted;
      read_served++;
    end
  end

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    int         accepted;
    axi_write(address, data, 4'hF, response, accepted);
    if (response !== OKAY)
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic write_strobe(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output int accepted);
    logic [1:0] response;
    axi_write(address, data, strobe, response, accepted);
    if (response !== OKAY)
      fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output int accepted);
    logic [1:0] response;
    axi_read(address, data, response, accepted);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    int          accepted;
    read(address, data, accepted);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data,
                     expected, mask));
  endtask

  task automatic read_shadow(input logic [15:0] address);
    logic [31:0] data;
    int          accepted;
    read(address, data, accepted);
    if (data !== score.register_read(address, accepted))
      fail($sformatf("read of %h gave %h, expected %h", address, data,
                     score.register_read(address, accepted)));
  endtask

  // ------------------------------------------------------------------------
  // Time and resets
  // ------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_word(int word);
    while (cycle - r_cycle < word)
      @(posedge core_clk);
  endtask

  // The release fixes the cfg_clk phase, so a request that waits through a
  // core reset is accepted at edge r + 10 exactly.
  function automatic void check_reset_accept(string reset_name, int write_edge,
                                             int read_edge);
    if (write_edge != 10 || read_edge != 10)
      fail($sformatf("requests waiting on %s accepted at %0d and %0d, expected 10",
                     reset_name, write_edge, read_edge));
  endfunction

  // Only the monitor calls into the scoreboard's word processing, which
  // keeps one copy of it in the compiled bench.
  task automatic flush_score();
    flush_request = 1;
    @(posedge core_clk);
    while (flush_request)
      @(posedge core_clk);
  endtask

  task automatic assert_core();
    if (epoch_live)
      flush_score();
    keep_valid = 8'h00;
    keep_invalid = 8'h00;
    drop_word = NONE;
    core_rst_n = 0;
    epoch_live = 0;
    drive_known = 0;
    reset_age = 0;
    axi_abort = 1;
  endtask

  // Releases core_rst_n the given time ahead of a core edge, which is edge r.
  task automatic release_core(real ahead);
    @(posedge core_clk);
    #(period - ahead);
    core_rst_n = 1;
    release_time = $realtime;
    release_ahead = ahead;
    r_cycle = cycle + 1;
    salt = salt + 32'h1000193;
    score.reset_epoch();
    epoch_live = 1;
    reset_age = -1;
    axi_abort = 0;
  endtask

  task automatic core_reset(int length);
    assert_core();
    wait_cycles(length);
    release_core(0.3 * period);
  endtask

  task automatic assert_lane(int lane);
    keep_valid[lane] = 0;
    keep_invalid[lane] = 0;
    lane_rst_n[lane] = 0;
    lane_reset_age[lane] = 0;
  endtask

  task automatic release_lane(int lane);
    lane_rst_n[lane] = 1;
    lane_reset_age[lane] = -1;
  endtask

  task automatic lane_reset(int lane, int length);
    assert_lane(lane);
    #(length * lane_period[lane] + random_real() * lane_period[lane]);
    release_lane(lane);
  endtask

  // ------------------------------------------------------------------------
  // Alignment
  // ------------------------------------------------------------------------
  task automatic wait_aligned(logic [7:0] lanes, int timeout);
    int start;
    bit done;
    start = cycle;
    done = 0;
    while (!done && cycle - start < timeout) begin
      @(posedge core_clk);
      done = drive_known && out_valid === lanes;
      for (int k = 0; k < lane_count; k++)
        if (lanes[k] && !score.offset_known[k])
          done = 0;
    end
    if (!done)
      fail($sformatf("lanes %b not aligned after %0d cycles (out_valid %b)", lanes, timeout,
                     out_valid));
    keep_valid = lanes;
  endtask

  task automatic wait_rejoin(int lane, int timeout);
    int start;
    start = cycle;
    while (!(out_valid[lane] === 1'b1 && score.offset_known[lane] && score.lane_was_valid[lane])
           && cycle - start < timeout)
      @(posedge core_clk);
    if (out_valid[lane] !== 1'b1)
      fail($sformatf("lane %0d did not rejoin within %0d cycles", lane, timeout));
    else
      keep_valid[lane] = 1;
  endtask

  // Reads the alignment state and checks it against the target and delay
  // arithmetic. Positions are those that the lanes report now.
  task automatic check_alignment(bit fresh_target, int reference, output int target,
                                 output logic [7:0] error_lanes,
                                 input logic [7:0] absent = 8'h00);
    logic [31:0] status;
    logic [31:0] target_word;
    logic [31:0] lane_word [LANES];
    int          position [LANES];
    int          difference;
    int          largest;
    int          expected_target;
    int          expected_delay;
    int          accepted;

    read(REG_STATUS, status, accepted);
    read(REG_TARGET, target_word, accepted);
    last_status = status;
    for (int k = 0; k < lane_count; k++) begin
      read(REG_LANE_STATUS + 16'(4 * k), lane_word[k], accepted);
      position[k] = lane_word[k][6:0];
      last_position[k] = position[k];
      last_lane_status[k] = lane_word[k];
    end
    target = target_word[6:0];
    error_lanes = status[23:16];
    if (!target_word[8])
      fail("TARGET not valid after alignment");

    if (fresh_target) begin
      largest = -1000;
      for (int k = 0; k < lane_count; k++) begin
        if (!lane_word[k][7])
          continue;
        difference = modulo(position[k] - position[reference] + 63, MARKER_PERIOD) - 63;
        if (difference > largest)
          largest = difference;
      end
      expected_target = modulo(position[reference] + largest + ALIGN_MARGIN, MARKER_PERIOD);
      if (target != expected_target)
        fail($sformatf("target %0d, positions give %0d", target, expected_target));
    end

    for (int k = 0; k < lane_count; k++) begin
      if (status[k] != lane_word[k][15] || status[8 + k] != lane_word[k][16]
          || status[16 + k] != lane_word[k][20])
        fail($sformatf("STATUS %h disagrees with LANE_STATUS %0d %h", status, k, lane_word[k]));
      if (absent[k]) begin
        if (lane_word[k][7] || lane_word[k][16] || lane_word[k][15] || out_valid[k] !== 1'b0)
          fail($sformatf("lane %0d in reset shows status %h", k, lane_word[k]));
        continue;
      end
      expected_delay = modulo(target - position[k], MARKER_PERIOD);
      if (!lane_word[k][7])
        fail($sformatf("lane %0d position not valid", k));
      if (lane_word[k][20] != (expected_delay > DESKEW_MAX))
        fail($sformatf("lane %0d alignment error %b with delay %0d", k, lane_word[k][20],
                       expected_delay));
      if (expected_delay <= DESKEW_MAX && lane_word[k][14:8] != expected_delay)
        fail($sformatf("lane %0d delay %0d, target and position give %0d", k,
                       lane_word[k][14:8], expected_delay));
      if (lane_word[k][15] !== out_valid[k])
        fail($sformatf("lane %0d aligned bit %b, out_valid %b", k, lane_word[k][15],
                       out_valid[k]));
      if (!lane_word[k][16])
        fail($sformatf("lane %0d not active", k));
    end
    if (score.common_known && modulo(score.common_offset, MARKER_PERIOD) != target)
      fail($sformatf("markers leave at %0d, target %0d",
                     modulo(score.common_offset, MARKER_PERIOD), target));
    note($sformatf("positions %0d %0d %0d %0d %0d %0d %0d %0d target %0d",
                   position[0], position[1], position[2], position[3], position[4],
                   position[5], position[6], position[7], target));
  endtask

  // Latest lane pin to out_data, in core edges after the lane edge that
  // samples the latest lane's marker word.
  task automatic measure_latency(output int cycles);
    int  marker;
    int  word;
    int  slot;
    int  edge_cycle;
    real latest;
    marker = NONE;
    for (int k = 0; k < lane_count; k++)
      if (pins_last[k] > marker)
        marker = pins_last[k];
    marker = (marker / MARKER_PERIOD + 2) * MARKER_PERIOD;
    word = (marker + score.common_offset) >>> 2;
    slot = (marker >>> 7) & (MARKER_SLOTS - 1);
    wait_word(word + 2);
    latest = -1.0;
    for (int k = 0; k < lane_count; k++) begin
      if (marker_index[k][slot] != marker)
        fail($sformatf("lane %0d marker %0d was not sampled", k, marker));
      else if (marker_time[k][slot] > latest)
        latest = marker_time[k][slot];
    end
    edge_cycle = r_cycle + word;
    cycles = 0;
    while (edge_time[edge_cycle % RING] > latest && cycles < RING / 2) begin
      cycles++;
      edge_cycle--;
    end
    if (cycles < latency_low)
      latency_low = cycles;
    if (cycles > latency_high)
      latency_high = cycles;
    note($sformatf("latency %0d core cycles for marker sample %0d", cycles, marker));
  endtask

  // ------------------------------------------------------------------------
  // Set-up helpers
  // ------------------------------------------------------------------------
  function automatic void default_lanes();
    for (int k = 0; k < lane_count; k++) begin
      lane_period[k] = period;
      lane_phase[k] = 0.05 * period + 0.11 * period * k;
      lane_jump[k] = 0.0;
      lane_skew[k] = 0;
      lane_next[k] = 0;
      lane_reset_age[k] = -1;
      pins_marker[k] = NONE;
      pins_last[k] = NONE;
      lane_frontier[k] = NONE;
      marker_drop[k] = NONE;
      marker_extra[k] = NONE;
      lane_rst_n[k] = 0;
      for (int i = 0; i < marker_slots; i++)
        marker_index[k][i] = NONE;
    end
  endfunction

  function automatic void set_reflection(int index, int reflection_delay_value, int strength);
    reflection_delay[index] = reflection_delay_value;
    for (int k = 0; k < lane_count; k++)
      for (int tap = 0; tap < 2; tap++)
        for (int q = 0; q < 4; q++)
          reflection_weight[k][index][tap][q] =
            (tap == 0) ? random_range(-strength, strength) : random_range(-1, 1);
    if (index >= reflection_count)
      reflection_count = index + 1;
  endfunction

  task automatic power_on();
    core_rst_n = 0;
    reset_age = 0;
    clocks_on = 1;
    wait_cycles(18);
    for (int k = 0; k < lane_count; k++) begin
      #(random_real() * 0.2 * period);
      release_lane(k);
    end
    wait_cycles(4);
    release_core(0.3 * period);
  endtask

  task automatic set_windows(int d0, int d1, int d2, int d3);
    write(REG_WIN_DELAY + 16'd0, d0);
    write(REG_WIN_DELAY + 16'd4, d1);
    write(REG_WIN_DELAY + 16'd8, d2);
    write(REG_WIN_DELAY + 16'd12, d3);
  endtask

  task automatic check_reset_values();
    read_expect(REG_ID, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
    read_expect(REG_CTRL, 0, '1);
    read_expect(REG_MU, 0, '1);
    read_expect(REG_TAP_SELECT, 0, '1);
    for (int w = 0; w < WINDOWS; w++)
      read_expect(REG_WIN_DELAY + 16'(4 * w), 0, '1);
    read_expect(REG_PROBE_START, 0, '1);
    read_expect(REG_PROBE_COUNT, 0, '1);
    read_expect(REG_PROBE_CTRL, 0, '1);
    read_expect(REG_PROBE_STATUS, 0, 32'h3);
  endtask

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------
  task automatic run_workload();
    int skews [LANES] = '{3, 17, 0, 25, 9, 30, 12, 6};
    int target;
    int latency;
    int steady;
    logic [7:0] error_lanes;

    $readmemh({cases, "/workload_setup.hex"}, vector_setup);
    $readmemh({cases, "/workload_tx.hex"}, vector_tx);
    $readmemh({cases, "/workload_lane.hex"}, vector_lane);
    $readmemh({cases, "/workload_out.hex"}, vector_out);
    vector_first = vector_setup[0];
    vector_end = vector_setup[1];
    if (vector_first <= 0 || vector_end > VECTOR_WORDS)
      fail("workload vectors not read");
    source_mode = SOURCE_VECTOR;
    tx_vector = 1;
    vector_check = 1;
    for (int k = 0; k < lane_count; k++) begin
      lane_skew[k] = skews[k];
      lane_phase[k] = 0.13 * period + 0.097 * period * k;
    end

    power_on();
    for (int w = 0; w < WINDOWS; w++)
      write(REG_WIN_DELAY + 16'(4 * w), vector_setup[6 + w]);
    write(REG_MU, vector_setup[3]);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    measure_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);

    // Steady traffic to the end of the vectors
    for (int i = 0; i < 3; i++) begin
      wait_word(vector_first + (i + 1) * (vector_end - vector_first) / 6);
      tap_readback(i, 3 + 8 * i);
    end
    residual(1700, 2199);
    wait_word(vector_end + LAG + 2);
    steady = vector_end - vector_first;
    if (vector_errors != 0)
      fail($sformatf("%0d of %0d vector words differ", vector_errors, steady));
    $display("FIGURE samples_per_cycle %0.2f", real'(vector_samples) / real'(steady));
    note($sformatf("%0d saturated output samples", score.saturated_samples));
  endtask

  // Canceled output power against the scaled samples, over the words that
  // the scoreboard checks between two calls.
  task automatic residual(int first, int last);
    longint error_start;
    longint sample_start;
    real    ratio;
    wait_word(first + LAG + 1);
    error_start = score.error_power;
    sample_start = score.sample_power;
    wait_word(last + LAG + 1);
    ratio = real'(score.sample_power - sample_start)
            / real'(score.error_power - error_start + 1);
    note($sformatf("words %0d to %0d: output power %0.1f dB below the scaled samples", first,
                   last, 10.0 * $ln(ratio) / $ln(10.0)));
  endtask

  // Tap readback follows TAP_SELECT within 8 cfg_clk cycles. Under LMS the
  // register may show any value the tap held over the read's latency.
  task automatic tap_readback(int lane, int index);
    logic [31:0] data;
    int          accepted;
    int          selected;
    write_strobe(REG_TAP_SELECT, {18'd0, 6'(index), 5'd0, 3'(lane)}, 4'hF, selected);
    wait_cycles(17);
    read(REG_TAP_VALUE, data, accepted);
    wait_word(accepted + LAG + 12);
    if (data[31:28] !== {4{data[27]}})
      fail($sformatf("TAP_VALUE %h not sign-extended", data));
    if (!score.tap_seen(lane, index, int'($signed(data[27:0])), accepted - 24, accepted + 8))
      fail($sformatf("TAP_VALUE %h for lane %0d tap %0d matches no recent tap value", data,
                     lane, index));
  endtask

  // ------------------------------------------------------------------------
  // Run: random lane phases, skews and core resets
  // ------------------------------------------------------------------------
  task automatic run_phase();
    int         target;
    int         latency;
    int         wraps;
    int         shift;
    int         words;
    int         first_release;
    int         relative [LANES] = '{0, 4, 7, 9, 12, 16, 20, 30};
    int         wanted [LANES] = '{118, 122, 125, 127, 2, 6, 10, 20};
    logic [7:0] error_lanes;

    for (int k = 0; k < lane_count; k++) begin
      lane_phase[k] = random_real() * period;
      lane_skew[k] = random_range(0, 32);
    end
    $display("RESET_SEED %0d", seed);
    power_on();
    wraps = 0;
    for (int i = 0; i < 20; i++) begin
      if (i > 0) begin
        #(random_real() * period);
        assert_core();
        for (int k = 0; k < lane_count; k++) begin
          lane_jump[k] += random_real() * period;
          lane_skew[k] = random_range(0, 32);
        end
        wait_cycles(random_range(16, 24));
        release_core((0.15 + 0.8 * random_real()) * period);
      end
      wait_aligned(8'hFF, 600);
      check_alignment(1, 0, target, error_lanes);
      if (error_lanes != 0)
        fail($sformatf("alignment errors %b with skews within range", error_lanes));
      if (crosses_wrap())
        wraps++;
      measure_latency(latency);
      reset_record(i, target, latency);
      if (i == 0) begin
        latency_low = latency;
        latency_high = latency;
      end
    end
    note($sformatf("%0d of 20 resets placed the lanes across the marker wrap", wraps));
    $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
    $display("FIGURE latency_cycles %0d", latency_high);

    // Directed positions at the wrap. With equal lane clock phases the
    // positions follow the skews exactly, and moving edge r by whole cycles
    // moves every position by four samples.
    assert_core();
    for (int k = 0; k < lane_count; k++) begin
      lane_skew[k] = relative[k];
      lane_jump[k] += modulo_real(edge_time[cycle % RING] + 0.37 * period - lane_edge_at[k]);
    end
    wait_cycles(20);
    release_core(0.3 * period);
    first_release = r_cycle;
    wait_aligned(8'hFF, 600);
    check_alignment(1, 0, target, error_lanes);
    for (int k = 0; k < lane_count; k++)
      if (modulo(last_position[k] - last_position[0], MARKER_PERIOD) != relative[k])
        fail($sformatf("equal lane phases: lane %0d at %0d, lane 0 at %0d", k,
                       last_position[k], last_position[0]));

    shift = modulo(wanted[0] - last_position[0], 4);
    words = modulo(wanted[0] - last_position[0] - shift, MARKER_PERIOD) / 4;
    assert_core();
    for (int k = 0; k < lane_count; k++)
      lane_skew[k] = relative[k] + shift;
    wait_cycles(16);
    while (modulo(cycle + 2 - (first_release - words), 32) != 0)
      wait_cycles(1);
    release_core(0.3 * period);
    wait_aligned(8'hFF, 600);
    check_alignment(1, 0, target, error_lanes);
    for (int k = 0; k < lane_count; k++)
      if (last_position[k] != wanted[k])
        fail($sformatf("directed wrap case: lane %0d at position %0d, wanted %0d", k,
                       last_position[k], wanted[k]));
    if (target != 36 || error_lanes != 0)
      fail($sformatf("directed wrap case: target %0d errors %b, expected 36 and none", target,
                     error_lanes));
  endtask

  // One line a reset for flow/reset_report.py. The phase is the drawn one
  // with the jumps added so far, and the status is what check_alignment
  // last read over AXI.
  function automatic void reset_record(int index, int target, int latency);
    string phases;
    string skews;
    string positions;
    string delays;
    string aligned;
    string flags;
    string comma;
    string record;
    for (int k = 0; k < lane_count; k++) begin
      comma = (k == 0) ? "" : ",";
      phases = {phases, comma, $sformatf("%0.3f", lane_phase[k] + lane_jump[k])};
      skews = {skews, comma, $sformatf("%0d", lane_skew[k])};
      positions = {positions, comma, $sformatf("%0d", last_lane_status[k][6:0])};
      delays = {delays, comma, $sformatf("%0d", last_lane_status[k][14:8])};
      aligned = {aligned, comma, $sformatf("%0d", last_lane_status[k][15])};
      flags = {flags, comma, $sformatf("%0h", last_lane_status[k][20:17])};
    end
    record = $sformatf("RESET_RECORD reset=%0d release_ns=%0.3f ahead_ns=%0.3f", index,
                       release_time, release_ahead);
    record = {record, $sformatf(" target=%0d errors=%02h latency=%0d", target,
                                last_status[23:16], latency)};
    record = {record, " phase_ns=", phases, " skew=", skews, " position=", positions};
    record = {record, " delay=", delays, " aligned=", aligned, " flags=", flags};
    $display("%s", record);
  endfunction

  function automatic real modulo_real(real value);
    while (value < 0.0)
      value += period;
    while (value >= period)
      value -= period;
    return value;
  endfunction

  function automatic bit crosses_wrap();
    int low;
    int high;
    int difference;
    low = 1000;
    high = -1000;
    for (int k = 0; k < lane_count; k++) begin
      difference = modulo(last_position[k] - last_position[0] + 63, MARKER_PERIOD) - 63;
      if (difference < low)
        low = difference;
      if (difference > high)
        high = difference;
    end
    return last_position[0] + low < 0 || last_position[0] + high >= MARKER_PERIOD;
  endfunction

  // ------------------------------------------------------------------------
  // Register map behaviour
  // ------------------------------------------------------------------------
  task automatic check_registers();
    logic [15:0] unmapped [12] = '{16'h001C, 16'h0030, 16'h003C, 16'h0050, 16'h00FC, 16'h0120,
                                  16'h0200, 16'h2000, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
    logic [15:0] rw [9] = '{REG_CTRL, REG_MU, REG_TAP_SELECT, REG_WIN_DELAY, REG_WIN_DELAY + 16'd4,
                            REG_WIN_DELAY + 16'd8, REG_WIN_DELAY + 16'd12, REG_PROBE_START,
                            REG_PROBE_COUNT};
    logic [31:0] data;
    logic [1:0]  response;
    int          accepted;
    int          other;

    read_expect(REG_ID + 16'd3, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
    write(REG_ID, 32'hFFFF_FFFF);
    read_expect(REG_ID, {16'h414C, 8'(WINDOWS), 8'h01}, '1);
    write(REG_STATUS, 32'hFFFF_FFFF);
    write(REG_TAP_VALUE, 32'hFFFF_FFFF);
    write(REG_PROFILE, 32'hFFFF_FFFF);

    // Reserved bits read zero, pulses read zero
    write(REG_CTRL, 32'hFFFF_FFF9);
    for (int i = 1; i < 9; i++)
      write(rw[i], 32'hFFFF_FFFF);
    write(REG_PROBE_CTRL, 32'hFFFF_FFFE);
    for (int i = 0; i < 9; i++)
      read_shadow(rw[i]);
    read_expect(REG_PROBE_CTRL, 32'h000F_0F00, '1);
    write(REG_PROBE_CTRL, 0);

    // Byte strobes
    write_strobe(REG_WIN_DELAY, 32'h0000_0ABC, 4'b0001, accepted);
    write_strobe(REG_TAP_SELECT, 32'h0000_1502, 4'b0010, accepted);
    write_strobe(REG_MU, 32'h0000_0003, 4'b1110, accepted);
    write_strobe(REG_PROBE_COUNT, 32'h0000_0000, 4'b0010, accepted);
    for (int i = 0; i < 9; i++)
      read_shadow(rw[i]);

    // Unmapped addresses
    for (int i = 0; i < 12; i++) begin
      axi_read(unmapped[i], data, response, accepted);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %b %h", unmapped[i], response, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, accepted);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
    end
    for (int i = 0; i < 9; i++)
      read_shadow(rw[i]);

    // A read and a write of one register at the same edge. The read starts
    // later by the difference of the two acceptance latencies.
    write(REG_MU, 32'h4);
    read(REG_MU, data, other);
    fork
      axi_write(REG_MU, 32'h5, 4'hF, response, accepted);
      begin
        repeat ((last_write_waits - last_read_waits) / 1)
          @(posedge axi_aclk);
        axi_read(REG_MU, data, response, other);
      end
    join
    if (accepted != other)
      fail($sformatf("same-edge case not met: write at %0d, read at %0d", accepted, other));
    if (data !== score.register_read(REG_MU, other))
      fail($sformatf("MU read at %0d with a write at %0d gave %h", other, accepted, data));

    // No write is accepted while a response waits: a second request is
    // put on the channel by hand while the first response is held.
    axi_bready = 0;
    fork
      write_strobe(REG_TAP_SELECT, 32'h0000_0203, 4'hF, accepted);
      begin
        wait (axi_awvalid);
        @(posedge axi_aclk);
        while (!pre_bvalid)
          @(posedge axi_aclk);
        #(DRIVE * period);
        axi_awaddr = REG_PROBE_COUNT;
        axi_wdata = 32'h3;
        axi_wstrb = 4'hF;
        axi_awvalid = 1;
        axi_wvalid = 1;
        repeat (10) begin
          @(posedge axi_aclk);
          if (pre_awready || pre_wready)
            fail("write accepted while a response waits");
        end
        #(DRIVE * period);
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 1;
      end
    join
    for (int i = 0; i < 9; i++)
      read_shadow(rw[i]);

    for (int i = 0; i < 9; i++)
      write(rw[i], 0);
  endtask

  // ------------------------------------------------------------------------
  // Run: each reset alone in mid-traffic
  // ------------------------------------------------------------------------
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] identity;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [7:0]  error_lanes;
    int          target;
    int          accepted;
    int          write_edge;
    int          read_edge;
    int          waits;
    int          latest;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 40, 3);
    set_reflection(1, 300, 2);
    for (int k = 0; k < lane_count; k++) begin
      lane_skew[k] = random_range(0, 24);
      lane_phase[k] = random_real() * period;
    end
    power_on();
    check_reset_values();
    check_registers();
    set_windows(40, 300, 1200, 4000);
    write(REG_MU, 14);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    read(REG_ID, data, accepted);
    waits = last_read_waits;
    wait_cycles(200);

    // Each lane reset alone, lane 3 coming back too far from the target
    for (int k = 0; k < lane_count; k++) begin
      #(random_real() * period);
      assert_lane(k);
      if (k == 3)
        lane_skew[k] += 60;
      wait_cycles(10);
      read(REG_STATUS, data, accepted);
      if (data[k] || data[8 + k])
        fail($sformatf("lane %0d aligned or active in its reset: STATUS %h", k, data));
      #((16 + random_range(0, 8)) * lane_period[k]);
      release_lane(k);
      read(REG_LANE_STATUS + 16'(4 * k), data, accepted);
      if (last_read_waits > waits)
        fail($sformatf("read after the reset of lane %0d waited %0d cycles", k, last_read_waits));
      if (k != 3) begin
        wait_rejoin(k, 400);
        check_alignment(0, 0, accepted, error_lanes);
        if (accepted != target || error_lanes != ((k > 3) ? 8'h08 : 8'h00))
          fail($sformatf("lane %0d rejoin moved the target to %0d or flagged %b", k, accepted,
                         error_lanes));
      end else begin
        wait_cycles(300);
        keep_invalid[3] = 1;
        check_alignment(0, 0, accepted, error_lanes);
        if (error_lanes != 8'b0000_1000 || out_valid[3] !== 1'b0)
          fail($sformatf("lane 3 far from the target: errors %b, out_valid %b", error_lanes,
                         out_valid[3]));
      end
      wait_cycles(50);
    end

    // The other lanes come back sixty samples late together, each is
    // flagged against the retained target, and a reset on time clears it
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < lane_count; k++)
        if (k != 3) begin
          assert_lane(k);
          lane_skew[k] += (i == 0) ? 60 : -60;
        end
      #(20 * period);
      for (int k = 0; k < lane_count; k++)
        if (k != 3)
          release_lane(k);
      wait_cycles(300);
      keep_invalid = (i == 0) ? 8'hFF : 8'h08;
      if (i == 1)
        keep_valid = 8'hF7;
      check_alignment(0, 0, accepted, error_lanes);
      if (accepted != target || error_lanes != keep_invalid || out_valid !== ~keep_invalid)
        fail($sformatf("lanes late by sixty samples: target %0d, errors %b, out_valid %b",
                       accepted, error_lanes, out_valid));
    end

    // REALIGN with lane 3 still far, then again with it restored
    realign(8'hF7);
    wait_cycles(300);
    check_alignment(1, 0, target, error_lanes);
    keep_valid = ~error_lanes;
    keep_invalid = error_lanes;
    note($sformatf("REALIGN with lane 3 sixty samples late flags %b", error_lanes));
    assert_lane(3);
    lane_skew[3] -= 60;
    #(20 * lane_period[3]);
    release_lane(3);
    wait_cycles(300);
    check_alignment(0, 0, target, error_lanes);
    realign(out_valid);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    wait_cycles(100);

    // REALIGN with the latest lane in reset leaves it out of the target,
    // and lane 1 is the reference if that lane is lane 0. The lane then
    // joins the new target as after a lane reset alone.
    latest = 0;
    for (int k = 1; k < lane_count; k++)
      if (modulo(last_position[k] - last_position[0] + 63, MARKER_PERIOD)
          > modulo(last_position[latest] - last_position[0] + 63, MARKER_PERIOD))
        latest = k;
    assert_lane(latest);
    wait_cycles(20);
    realign(~(8'h01 << latest));
    wait_aligned(~(8'h01 << latest), 400);
    check_alignment(1, (latest == 0) ? 1 : 0, target, error_lanes, 8'h01 << latest);
    release_lane(latest);
    wait_cycles(300);
    check_alignment(0, 0, accepted, error_lanes);
    if (accepted != target || (error_lanes & ~(8'h01 << latest)) != 0)
      fail($sformatf("lane %0d joined with target %0d, errors %b", latest, accepted,
                     error_lanes));
    realign(out_valid);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    wait_cycles(100);

    // Core reset alone, with AXI requests and tx words waiting on its end.
    // Windows whose first valid word falls after alignment show where the
    // history starts, through the first LMS update at MU 15.
    #(random_real() * period);
    assert_core();
    axi_hold = 1;
    fork
      axi_write(REG_WIN_DELAY, 659, 4'hF, response, write_edge);
      axi_read(REG_ID, identity, read_response, read_edge);
      begin
        wait_cycles(random_range(16, 24));
        release_core((0.15 + 0.8 * random_real()) * period);
      end
    join
    axi_hold = 0;
    check_reset_accept("the core reset", write_edge, read_edge);
    if (response !== OKAY || read_response !== OKAY || identity !== {16'h414C, 8'(WINDOWS), 8'h01})
      fail($sformatf("first requests after the core reset: %b %b %h", response, read_response,
                     identity));
    write(REG_WIN_DELAY + 16'd4, 663);
    write(REG_WIN_DELAY + 16'd8, 667);
    write(REG_WIN_DELAY + 16'd12, 671);
    write(REG_MU, 15);
    write(REG_CTRL, 1);
    read_expect(REG_TAP_SELECT, 0, '1);
    read_expect(REG_PROBE_CTRL, 0, '1);
    wait_aligned(8'hFF, 400);
    if (cycle - r_cycle + 4 > 200)
      fail("lanes aligned too late to see the history start");
    check_alignment(1, 0, target, error_lanes);
    wait_word(400);

    // A lane reset that meets the initial alignment
    assert_core();
    assert_lane(5);
    wait_cycles(20);
    release_core(0.3 * period);
    wait_cycles(250);
    read(REG_TARGET, data, accepted);
    if (data[8] || out_valid !== 8'h00)
      fail($sformatf("target %h and out_valid %b while lane 5 is still in reset", data,
                     out_valid));
    release_lane(5);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    wait_cycles(100);
  endtask

  task automatic realign(logic [7:0] valid_before);
    int accepted;
    logic [31:0] control;
    control = score.register_read(REG_CTRL, NONE) | 32'h4;
    write_strobe(REG_CTRL, control, 4'hF, accepted);
    drop_before = valid_before;
    drop_word = accepted + CONFIG_TO_OUT;
    keep_valid = 8'h00;
    keep_invalid = 8'h00;
    drive_known = 0;
    wait_word(drop_word + 1);
    drop_word = NONE;
  endtask

  // ------------------------------------------------------------------------
  // Run: resets at their minimum length
  // ------------------------------------------------------------------------
  task automatic all_resets();
    real start;
    @(posedge core_clk);
    #(0.7 * period);
    start = $realtime;
    assert_core();
    for (int k = 0; k < lane_count; k++)
      assert_lane(k);
    fork
      begin
        #(16.0 * period - ($realtime - start));
        core_rst_n = 1;
        r_cycle = cycle + 1;
        salt = salt + 32'h1000193;
        score.reset_epoch();
        epoch_live = 1;
        reset_age = -1;
        axi_abort = 0;
      end
      for (int k = 0; k < lane_count; k++)
        fork
          automatic int lane = k;
          begin
            #(16.0 * lane_period[lane] - ($realtime - start));
            release_lane(lane);
          end
        join_none
    join
    wait fork;
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    logic [31:0] identity;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [7:0]  error_lanes;
    int          target;
    int          accepted;
    int          write_edge;
    int          read_edge;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 12, 3);
    set_reflection(1, 777, 2);
    for (int k = 0; k < lane_count; k++) begin
      lane_skew[k] = random_range(0, 32);
      lane_phase[k] = random_real() * period;
    end
    power_on();

    // All resets together from three random states
    for (int i = 0; i < 3; i++) begin
      set_windows(random_range(0, 600), 777, random_range(0, 3999), random_range(3900, 4095));
      write(REG_MU, random_range(8, 15));
      write(REG_CTRL, 1);
      write(REG_PROBE_START, 8 * random_range(0, 511));
      write(REG_PROBE_COUNT, random_range(0, 3));
      write(REG_PROBE_CTRL, (random_range(0, 15) << 16) | (random_range(4, 6) << 8) | 1);
      tx_gap_count = 1;
      tx_gap_first[0] = cycle - r_cycle + random_range(20, 60);
      tx_gap_last[0] = tx_gap_first[0] + random_range(0, 3);
      if (i == 0)
        wait_aligned(8'hFF, 400);
      wait_cycles(random_range(50, 250));
      tx_gap_count = 0;
      axi_hold = 1;
      fork
        all_resets();
        axi_write(REG_MU, 7, 4'hF, response, write_edge);
        axi_read(REG_ID, identity, read_response, read_edge);
      join
      axi_hold = 0;
      check_reset_accept("all resets", write_edge, read_edge);
      if (identity !== {16'h414C, 8'(WINDOWS), 8'h01})
        fail($sformatf("ID after all resets read %h", identity));
      read_expect(REG_PROBE_STATUS, 0, 32'h3);
      read_expect(REG_CTRL, 0, '1);
      read_expect(REG_PROBE_START, 0, '1);
      read_expect(REG_TARGET, 0, 32'h100);
      wait_aligned(8'hFF, 400);
      check_alignment(1, 0, target, error_lanes);
      for (int k = 0; k < lane_count; k++)
        read_expect(REG_LANE_STATUS + 16'(4 * k), 0, 32'h000E_0000);
    end

    // Core reset in each cycle of a write and of a read handshake
    for (int offset = 0; offset < 6; offset++)
      reset_in_handshake(1, offset);
    for (int offset = 0; offset < 4; offset++)
      reset_in_handshake(0, offset);
    wait_aligned(8'hFF, 400);

    // Lane reset at eight phases of the core clock, and core resets at four
    // lane clock phases, each at its minimum length
    for (int k = 0; k < lane_count; k++) begin
      @(posedge core_clk);
      #((0.05 + k / 8.0) * period);
      assert_lane(k);
      #(16.0 * lane_period[k]);
      release_lane(k);
      wait_rejoin(k, 400);
    end
    check_alignment(0, 0, target, error_lanes);
    for (int phase = 0; phase < 4; phase++) begin
      for (int k = 0; k < lane_count; k++)
        lane_jump[k] += 0.25 * period;
      core_reset(16);
      wait_aligned(8'hFF, 400);
      check_alignment(1, 0, target, error_lanes);
    end
    wait_cycles(50);
  endtask

  // A core reset of minimum length lands in a chosen cycle of a transfer,
  // with the response held by its ready.
  task automatic reset_in_handshake(bit is_write, int offset);
    logic [31:0] data;
    logic [1:0]  response;
    int          accepted;
    axi_bready = 0;
    axi_rready = 0;
    fork
      begin
        if (is_write)
          axi_write(REG_MU, 32'h9, 4'hF, response, accepted);
        else
          axi_read(REG_ID, data, response, accepted);
      end
      begin
        @(posedge axi_aclk);
        repeat (offset)
          @(posedge axi_aclk);
        #(0.3 * period);
        assert_core();
        wait_cycles(16);
        axi_bready = 1;
        axi_rready = 1;
        release_core(0.3 * period);
      end
    join
    wait_cycles(12);
    if (pre_bvalid || pre_rvalid)
      fail($sformatf("response left over from a reset in cycle %0d of a %s", offset,
                     is_write ? "write" : "read"));
    read_expect(REG_MU, 0, '1);
    write(REG_MU, 2);
    read_expect(REG_MU, 2, '1);
  endtask

  // ------------------------------------------------------------------------
  // Run: tx_valid gaps and history restarts
  // ------------------------------------------------------------------------
  task automatic run_gaps();
    int         first [14] = '{300, 400, 500, 600, 1360, 1400,
                               1500, 1600, 1700, 1800, 2570, 2670, 2770, 2870};
    int         last  [14] = '{300, 401, 500, 600, 1360, 1401,
                               1503, 1602, 1703, 1802, 2572, 2673, 2772, 2873};
    int         target;
    logic [7:0] error_lanes;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 0, 3);
    set_reflection(1, 100, 2);
    set_reflection(2, 1000, 2);
    set_reflection(3, 2000, 2);
    for (int k = 0; k < lane_count; k++)
      lane_skew[k] = random_range(0, 32);
    tx_gap_count = 14;
    for (int i = 0; i < 14; i++) begin
      tx_gap_first[i] = first[i];
      tx_gap_last[i] = last[i];
    end
    power_on();
    set_windows(0, 100, 1000, 2000);
    write(REG_MU, 14);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);

    // Four runs fit the record; a fifth far enough after the first reuses
    // its entry. TAP_CLEAR and a step change meet the runs.
    wait_word(700);
    write(REG_CTRL, 3);
    wait_word(800);
    write(REG_MU, 11);

    // The next run overflows the record. LMS is off over the restart, since
    // its first words depend on the pipeline and either reading is accepted.
    wait_word(1290);
    write(REG_CTRL, 0);
    // Runs of several edges fill the cleared record, and four more, each
    // more than 1,040 edges after one of them, reuse every entry.
    wait_word(1460);
    write(REG_CTRL, 1);
    wait_word(3200);
    if (score.restart_count != 1)
      fail($sformatf("%0d history restarts in the record, expected 1", score.restart_count));
    note($sformatf("%0d words matched the other reading of the restart",
                   score.alternative_words));
  endtask

  // ------------------------------------------------------------------------
  // Run: probe sweeps and the delay profile
  // ------------------------------------------------------------------------
  task automatic run_probe();
    int          weights [4] = '{4, -4, 3, -3};
    int          target;
    int          accepted;
    int          go_edge;
    int          last_word;
    int          step_word;
    int          peak;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [7:0]  error_lanes;
    bit          seen_new;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 5, 0);
    for (int k = 0; k < lane_count; k++)
      for (int q = 0; q < 4; q++) begin
        reflection_weight[k][0][0][q] = random_range(0, 1) ? weights[q] : -weights[q];
        reflection_weight[k][0][1][q] = 0;
      end
    set_reflection(1, 611, 2);
    power_on();
    residue_sweep(last_word);
    set_windows(5, 611, 2000, 4095);
    write(REG_MU, 13);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);
    residue_check(last_word);

    // First sweep across the end of the delay range
    write(REG_PROBE_START, 4088);
    write(REG_PROBE_COUNT, 1);
    write_strobe(REG_PROBE_CTRL, (4 << 16) | (6 << 8) | 1, 4'hF, go_edge);
    last_word = score.sweep_last_word;
    read_expect(REG_PROBE_STATUS, 1, 32'h3);
    write(REG_PROBE_START, 32'h100);
    write(REG_PROBE_CTRL, (2 << 16) | (2 << 8) | 1);
    wait_sweep(last_word);
    for (int i = 2044; i < 2048; i++)
      check_profile(i);
    for (int i = 0; i < 4; i++)
      check_profile(i);
    peak = profile_peak();
    if (peak != 5)
      fail($sformatf("first sweep peaks at delay %0d, the reflection is at 5", peak));

    // Second sweep after LMS has converged, long dwell, no shift
    residual(2000, 2399);
    write(REG_PROBE_START, 0);
    write(REG_PROBE_COUNT, 0);
    write_strobe(REG_PROBE_CTRL, 7 << 8 | 1, 4'hF, go_edge);
    last_word = score.sweep_last_word;
    old_word = {16'(score.profile_value[5]), 16'(score.profile_value[4])};
    wait_word(go_edge + CONFIG_TO_OUT + 3 * 160 + 32 + 60);
    read(REG_PROBE_STATUS, data, accepted);
    if (data[27:16] != 3 || data[1:0] != 2'b01)
      fail($sformatf("PROBE_STATUS %h in the dwell of delay 3", data));

    // Reads that meet the profile write see the old or the new word, whole
    wait_word(last_word - 40);
    seen_new = 0;
    while (cycle - r_cycle < last_word + 90) begin
      read(REG_PROFILE + 16'd8, data, accepted);
      wait_word(accepted + LAG + 2);
      new_word = {16'(score.profile_value[5]), 16'(score.profile_value[4])};
      if (accepted <= last_word && data !== old_word)
        fail($sformatf("profile read at %0d before the write gave %h, old %h", accepted, data,
                       old_word));
      else if (accepted > last_word + 64 && data !== new_word)
        fail($sformatf("profile read at %0d after the write gave %h, new %h", accepted, data,
                       new_word));
      else if (data !== old_word && data !== new_word)
        fail($sformatf("profile read at %0d gave %h, neither %h nor %h", accepted, data,
                       old_word, new_word));
      else if (seen_new && data !== new_word)
        fail($sformatf("profile read at %0d went back to the old word", accepted));
      if (data === new_word && data !== old_word)
        seen_new = 1;
    end
    wait_sweep(last_word);
    for (int i = 0; i < 4; i++)
      check_profile(i);
    peak = profile_peak();
    if (peak != 5)
      fail($sformatf("sweep after convergence peaks at delay %0d", peak));

    // A dwell below the shortest acts as 16 words
    write(REG_PROBE_START, 8);
    write_strobe(REG_PROBE_CTRL, (1 << 16) | (1 << 8) | 1, 4'hF, go_edge);
    last_word = score.sweep_last_word;
    wait_sweep(last_word);
    for (int i = 4; i < 8; i++)
      check_profile(i);

    // A core reset in the dwell of the reflection's delay clears the sums
    write(REG_PROBE_START, 0);
    write_strobe(REG_PROBE_CTRL, (6 << 8) | 1, 4'hF, go_edge);
    wait_word(go_edge + CONFIG_TO_OUT + 5 * (32 + 64) + 32 + 40);
    core_reset(16);
    residue_sweep(last_word);
    wait_aligned(8'hFF, 400);
    residue_check(last_word);

    // A dwell above the longest acts as 4,096 words, which the step of the
    // current probe delay shows
    write(REG_PROBE_START, 16);
    write_strobe(REG_PROBE_CTRL, (15 << 8) | 1, 4'hF, go_edge);
    step_word = go_edge + CONFIG_TO_OUT + 32 + 4096;
    for (int i = 0; i < 2; i++) begin
      wait_word(step_word + (i == 0 ? -100 : 100));
      read(REG_PROBE_STATUS, data, accepted);
      if (data[27:16] != 16 + i || data[1:0] != 2'b01)
        fail($sformatf("PROBE_STATUS %h at word %0d of a dwell of 4,096 words", data,
                       accepted - go_edge));
    end
  endtask

  // The first dump after a core reset, on invalid delays and without a
  // shift, shows any residue of the probe sums. The sweep may run while the
  // lanes align.
  task automatic residue_sweep(output int last_word);
    int go_edge;
    write(REG_PROBE_START, 4000);
    write(REG_PROBE_COUNT, 0);
    write_strobe(REG_PROBE_CTRL, (4 << 8) | 1, 4'hF, go_edge);
    last_word = score.sweep_last_word;
  endtask

  task automatic residue_check(int last_word);
    wait_sweep(last_word);
    for (int i = 2000; i < 2004; i++)
      check_profile(i);
  endtask

  task automatic wait_sweep(int last_word);
    logic [31:0] data;
    int          accepted;
    data = 32'h1;
    while (data[0]) begin
      read(REG_PROBE_STATUS, data, accepted);
      if (data[0] && accepted > last_word + 64)
        fail($sformatf("BUSY still set at %0d, last accumulated word %0d", accepted, last_word));
      if (!data[0] && accepted <= last_word)
        fail($sformatf("BUSY clear at %0d before the last accumulated word %0d", accepted,
                       last_word));
    end
    if (!data[1])
      fail($sformatf("DONE not set after the sweep: %h", data));
    wait_word(accepted + LAG + 2);
  endtask

  task automatic check_profile(int index);
    logic [31:0] data;
    int          accepted;
    read(REG_PROFILE + 16'(4 * index), data, accepted);
    for (int half = 0; half < 2; half++)
      if (!score.profile_known[2 * index + half]
          || data[16 * half +: 16] !== 16'(score.profile_value[2 * index + half]))
        fail($sformatf("profile delay %0d reads %0d, expected %0d", 2 * index + half,
                       data[16 * half +: 16], score.profile_value[2 * index + half]));
  endtask

  function automatic int profile_peak();
    int best;
    best = 0;
    for (int delay = 1; delay < 8; delay++)
      if (score.profile_value[delay] > score.profile_value[best])
        best = delay;
    return best;
  endfunction

  // ------------------------------------------------------------------------
  // Run: window delays at the ends of the range and swept
  // ------------------------------------------------------------------------
  task automatic run_delays();
    int         target;
    logic [7:0] error_lanes;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 0, 3);
    set_reflection(1, 3999, 2);
    set_reflection(2, 108, 3);
    for (int k = 0; k < lane_count; k++)
      lane_skew[k] = random_range(0, 32);
    power_on();
    set_windows(0, 3999, 1, 100);
    write(REG_MU, 14);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);

    for (int i = 0; i < 16; i++) begin
      wait_word(250 + 64 * i);
      write(REG_WIN_DELAY + 16'd12, 100 + i);
      case (i)
        4:  write(REG_WIN_DELAY + 16'd8, 4000);
        7:  write(REG_WIN_DELAY + 16'd8, 4095);
        10: write(REG_WIN_DELAY + 16'd8, 3998);
        default: ;
      endcase
      if (i % 5 == 2)
        tap_readback(i % LANES, 8 * (i % WINDOWS) + i % 8);
    end
    wait_word(1350);
    write(REG_CTRL, 0);
    wait_cycles(30);
    tap_readback(5, 13);
    tap_readback(2, 30);
  endtask

  // ------------------------------------------------------------------------
  // Run: lane clock drift, rejoin and status flags
  // ------------------------------------------------------------------------
  task automatic run_drift();
    int          target;
    int          marker;
    logic [31:0] data;
    logic [31:0] earlier;
    int          accepted;
    logic [7:0]  error_lanes;

    source_mode = SOURCE_REFLECT;
    set_reflection(0, 50, 3);
    set_reflection(1, 700, 2);
    for (int k = 0; k < lane_count; k++) begin
      lane_skew[k] = random_range(0, 32);
      lane_phase[k] = random_real() * period;
    end
    power_on();
    set_windows(50, 700, 1500, 3000);
    write(REG_MU, 13);
    write(REG_CTRL, 1);
    wait_aligned(8'hFF, 400);
    check_alignment(1, 0, target, error_lanes);

    // Two words of drift each way, then each drifted lane rejoins alone
    lane_period[2] = 1.005 * period;
    lane_period[6] = 0.995 * period;
    wait_cycles(400);
    lane_period[2] = period;
    lane_period[6] = period;
    for (int k = 0; k < lane_count; k++)
      read_expect(REG_LANE_STATUS + 16'(4 * k), 32'h0001_8000, 32'h001F_8000);
    for (int i = 0; i < 2; i++) begin
      lane_reset(i == 0 ? 2 : 6, 16);
      wait_rejoin(i == 0 ? 2 : 6, 400);
      check_alignment(0, 0, accepted, error_lanes);
      if (accepted != target || error_lanes != 0)
        fail($sformatf("drifted lane rejoined with target %0d, errors %b", accepted,
                       error_lanes));
    end

    // Five words of drift raise one pulse of a buffer flag on every lane,
    // underflow first and then overflow. The sticky bit is write-one-clear.
    // The fill stays outside after the clear, and neither that, its return
    // nor the lane reset may raise another pulse.
    write(REG_CTRL, 0);
    wait_cycles(30);
    for (int i = 0; i < 2; i++) begin
      automatic int flag = (i == 0) ? 18 : 17;
      keep_valid = 8'h00;
      for (int k = 0; k < lane_count; k++) begin
        score.lane_hold[k] = 1;
        lane_period[k] = (i == 0) ? 1.01 * period : 0.99 * period;
      end
      wait_cycles(500);
      for (int k = 0; k < lane_count; k++)
        lane_period[k] = period;
      for (int k = 0; k < lane_count; k++) begin
        read(REG_LANE_STATUS + 16'(4 * k), data, accepted);
        if (!data[flag] || data[35 - flag])
          fail($sformatf("lane %0d status %h after five words of drift, only bit %0d expected",
                         k, data, flag));
      end
      write_flags(i, 1 << (35 - flag), 4'hF);
      read_expect(REG_LANE_STATUS + 16'(4 * i), 1 << flag, 1 << flag);
      write_flags(i, 1 << flag, 4'b1011);
      read_expect(REG_LANE_STATUS + 16'(4 * i), 1 << flag, 1 << flag);
      for (int k = 0; k < lane_count; k++)
        write_flags(k, 1 << flag, 4'hF);
      wait_cycles(100);
      for (int k = 0; k < lane_count; k++)
        read_expect(REG_LANE_STATUS + 16'(4 * k), 0, 32'h0006_0000);

      // The phase returns before the reset, since five words are beyond the
      // margin that a rejoin covers.
      for (int k = 0; k < lane_count; k++)
        lane_period[k] = (i == 0) ? 0.99 * period : 1.01 * period;
      wait_cycles(500);
      for (int k = 0; k < lane_count; k++) begin
        lane_period[k] = period;
        assert_lane(k);
      end
      #(16 * period);
      for (int k = 0; k < lane_count; k++)
        release_lane(k);
      for (int k = 0; k < lane_count; k++)
        wait_rejoin(k, 400);
      for (int k = 0; k < lane_count; k++) begin
        read_expect(REG_LANE_STATUS + 16'(4 * k), 0, 32'h0006_0000);
        write_flags(k, 32'h000E_0000, 4'hF);
      end
      check_alignment(0, 0, accepted, error_lanes);
      if (accepted != target || error_lanes != 0)
        fail($sformatf("lanes rejoined after drift with target %0d, errors %b", accepted,
                       error_lanes));
    end

    // A missing marker and a misplaced one on lane 7
    read(REG_LANE_STATUS + 16'd28, earlier, accepted);
    for (int i = 0; i < 2; i++) begin
      marker = (pins_last[7] / MARKER_PERIOD + 2) * MARKER_PERIOD;
      if (i == 0)
        marker_drop[7] = marker;
      else
        marker_extra[7] = marker + 37;
      wait_word((marker + score.common_offset) / 4 + 300);
      read(REG_LANE_STATUS + 16'd28, data, accepted);
      if (!data[19] || data[7:0] !== earlier[7:0] || !data[15])
        fail($sformatf("lane 7 status %h after a %s marker, before %h", data,
                       i == 0 ? "missing" : "misplaced", earlier));
      if (i == 0) begin
        write_flags(7, 1 << 19, 4'hF);
        read_expect(REG_LANE_STATUS + 16'd28, 0, 32'h000E_0000);
      end
    end

    // The marker error flag is kept through a lane reset. The reset is
    // released just after a marker word, and the second marker after it is
    // dropped, so the search restarts from the third and the lane is valid
    // no earlier than the fourth. No flag is raised before the position is
    // valid again.
    assert_lane(7);
    #(16 * lane_period[7]);
    @(posedge lane_clk[7]);
    while (modulo(pins_last[7], MARKER_PERIOD) >= 4)
      @(posedge lane_clk[7]);
    marker = pins_last[7] - modulo(pins_last[7], MARKER_PERIOD);
    marker_drop[7] = marker + 2 * MARKER_PERIOD;
    release_lane(7);
    for (int i = 0; i < 600 && out_valid[7] !== 1'b1; i++)
      @(posedge core_clk);
    if (cycle - r_cycle < (marker + 4 * MARKER_PERIOD + score.common_offset) / 4)
      fail($sformatf("lane 7 valid at word %0d, before its fourth marker after the reset",
                     cycle - r_cycle));
    wait_rejoin(7, 600);
    check_alignment(0, 0, accepted, error_lanes);
    if (accepted != target || error_lanes != 0)
      fail($sformatf("lane 7 rejoined with target %0d, errors %b", accepted, error_lanes));
    read_expect(REG_LANE_STATUS + 16'd28, 1 << 19, 32'h000E_0000);
    write_flags(7, 1 << 19, 4'hF);
    read_expect(REG_LANE_STATUS + 16'd28, 0, 32'h000E_0000);
    write(REG_CTRL, 1);
    wait_cycles(200);
  endtask

  task automatic write_flags(int lane, logic [31:0] data, logic [3:0] strobe);
    int accepted;
    write_strobe(REG_LANE_STATUS + 16'(4 * lane), data, strobe, accepted);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------
  initial begin : main
    lane_count = LANES;
    marker_slots = MARKER_SLOTS;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("scan_period_ns=%f", scan_period))
      scan_period = 10.0;
    random_state = seed * 32'h27D4EB2D + 32'h165667B1;
    salt = mix(seed);

    scan_in = '0;
    core_rst_n = 0;
    tx_valid = 0;
    tx_data = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
    cycle = 0;
    r_cycle = 1 << 20;
    epoch_live = 0;
    reset_age = -1;
    keep_valid = 8'h00;
    keep_invalid = 8'h00;
    drop_word = NONE;
    source_mode = SOURCE_NOISE;
    drive_known = 0;
    reflection_count = 0;
    tx_gap_count = 0;
    tx_vector = 0;
    vector_check = 0;
    vector_errors = 0;
    vector_samples = 0;
    errors = 0;
    reported = 0;
    latency_low = 1 << 20;
    latency_high = -1;
    axi_abort = 0;
    axi_hold = 0;
    flush_request = 0;
    reset_acted = 0;
    write_requests = 0;
    read_requests = 0;
    default_lanes();

    watchdog = 60000.0 * period;
    started = 1;
    case (test_name)
      "workload": run_workload();
      "phase":    run_phase();
      "resets":   run_resets();
      "reset_min": run_reset_min();
      "gaps":     run_gaps();
      "probe":    run_probe();
      "delays":   run_delays();
      "drift":    run_drift();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    if (epoch_live)
      flush_score();
    finish_run();
  end

  initial begin : watchdog_timer
    wait (started);
    #(watchdog);
    fail("watchdog expired");
    finish_run();
  end

  function automatic void finish_run();
    errors += score.errors;
    $display("test %s: %0d words checked, %0d errors", test_name, score.processed_words, errors);
    if (errors == 0 && score.processed_words > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
