// ==========================================================================
// register_tb.sv
// Register map, AXI handshakes and configuration timing
// ==========================================================================

module register_tb;

  localparam int WINDOWS = alunite_pkg::WINDOWS;

  // ------------------------------------------------------------------------
  // Clocks, resets and edge numbering
  // ------------------------------------------------------------------------
  // edge_now is the number of the last core_clk rising edge, taken from
  // the time so that it does not race with the clock events. Edge 0 is the
  // first edge that samples core_rst_n high.
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  real  edge0_time = 0.0;

  always #500ps core_clk = ~core_clk;

  function automatic int edge_now();
    edge_now = int'($floor($realtime - edge0_time + 0.25));
  endfunction

  // ------------------------------------------------------------------------
  // Core-side slice of the top
  // ------------------------------------------------------------------------
  logic       core_clk_root;
  logic [7:0] lane_clk_root;
  logic       cfg_clk;
  logic       core_reset_n;
  logic       partition_reset_n;
  logic       cfg_reset_n;
  logic       axi_aclk;

  top_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .lane_clk          (8'h00),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .core_rst_n        (core_rst_n),
    .core_clk_root     (core_clk_root),
    .lane_clk_root     (lane_clk_root),
    .cfg_clk           (cfg_clk),
    .core_reset_n      (core_reset_n),
    .partition_reset_n (partition_reset_n),
    .cfg_reset_n       (cfg_reset_n)
  );

  assign axi_aclk = cfg_clk;

  logic                     axi_awvalid = 1'b0;
  logic                     axi_awready;
  logic [15:0]              axi_awaddr = '0;
  logic                     axi_wvalid = 1'b0;
  logic                     axi_wready;
  logic [31:0]              axi_wdata = '0;
  logic [3:0]               axi_wstrb = '0;
  logic                     axi_bvalid;
  logic                     axi_bready = 1'b1;
  logic [1:0]               axi_bresp;
  logic                     axi_arvalid = 1'b0;
  logic                     axi_arready;
  logic [15:0]              axi_araddr = '0;
  logic                     axi_rvalid;
  logic                     axi_rready = 1'b1;
  logic [31:0]              axi_rdata;
  logic [1:0]               axi_rresp;
  logic                     lms_enable_setting;
  logic [3:0]               lms_mu_setting;
  logic                     tap_clear_toggle;
  logic                     realign_toggle;
  logic                     go_toggle;
  logic [5:0]               tap_select;
  logic [WINDOWS-1:0][11:0] delay_setting;
  logic [WINDOWS-1:0]       delay_toggle;
  logic [8:0]               sweep_start;
  logic [8:0]               sweep_count;
  logic [3:0]               sweep_dwell_log2;
  logic [3:0]               sweep_shift;
  logic [7:0][2:0]          flag_clear;
  logic                     flag_clear_toggle;
  logic                     profile_read_toggle;
  logic [10:0]              profile_read_index;
  logic [31:0]              profile_read_data;
  logic                     profile_read_done_toggle;
  logic                     sweep_done_toggle;
  logic [11:0]              probe_delay;
  logic [7:0][6:0]          position;
  logic [7:0]               position_valid;
  logic [7:0]               lane_aligned;
  logic [7:0]               lane_running;
  logic [7:0][27:0]         lane_tap_value;
  logic [7:0][21:0]         lane_probe_magnitude;
  logic [7:0]               lane_probe_ready;
  logic [7:0][2:0]          lane_flags;
  logic [7:0][6:0]          deskew_delay;
  logic [7:0]               deskew_load;
  logic                     deskew_drop;
  logic [6:0]               target;
  logic                     target_valid;
  logic [7:0]               alignment_error;

  top_axi_regs #(
    .WINDOWS (WINDOWS)
  ) u_axi_regs (
    .clk                      (cfg_clk),
    .reset_n                  (cfg_reset_n),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (axi_awready),
    .axi_awaddr               (axi_awaddr),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (axi_wready),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bresp                (axi_bresp),
    .axi_arvalid              (axi_arvalid),
    .axi_arready              (axi_arready),
    .axi_araddr               (axi_araddr),
    .axi_rvalid               (axi_rvalid),
    .axi_rready               (axi_rready),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp),
    .lms_enable               (lms_enable_setting),
    .lms_mu                   (lms_mu_setting),
    .tap_clear_toggle         (tap_clear_toggle),
    .realign_toggle           (realign_toggle),
    .go_toggle                (go_toggle),
    .tap_select               (tap_select),
    .win_delay                (delay_setting),
    .win_delay_toggle         (delay_toggle),
    .sweep_start              (sweep_start),
    .sweep_count              (sweep_count),
    .sweep_dwell_log2         (sweep_dwell_log2),
    .sweep_shift              (sweep_shift),
    .flag_clear               (flag_clear),
    .flag_clear_toggle        (flag_clear_toggle),
    .profile_read_toggle      (profile_read_toggle),
    .profile_read_index       (profile_read_index),
    .position                 (position),
    .position_valid           (position_valid),
    .deskew_delay             (deskew_delay),
    .lane_aligned             (lane_aligned),
    .lane_running             (lane_running),
    .lane_flags               (lane_flags),
    .alignment_error          (alignment_error),
    .target                   (target),
    .target_valid             (target_valid),
    .tap_value                (lane_tap_value),
    .probe_delay              (probe_delay),
    .sweep_done_toggle        (sweep_done_toggle),
    .profile_read_data        (profile_read_data),
    .profile_read_done_toggle (profile_read_done_toggle)
  );

  logic                     lms_enable;
  logic [3:0]               lms_mu;
  logic                     tap_clear;
  logic                     realign_request;
  logic                     go_request;
  logic [WINDOWS-1:0][11:0] window_delay;
  logic [WINDOWS-1:0]       window_outage;

  top_config_sync u_config_sync (
    .clk                (core_clk_root),
    .reset_n            (core_reset_n),
    .lms_enable_setting (lms_enable_setting),
    .lms_mu_setting     (lms_mu_setting),
    .tap_clear_toggle   (tap_clear_toggle),
    .realign_toggle     (realign_toggle),
    .go_toggle          (go_toggle),
    .lms_enable         (lms_enable),
    .lms_mu             (lms_mu),
    .tap_clear          (tap_clear),
    .realign_request    (realign_request),
    .go_request         (go_request)
  );

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window_delay
    top_window_delay u_window_delay (
      .clk           (core_clk_root),
      .reset_n       (core_reset_n),
      .delay_setting (delay_setting[window]),
      .write_toggle  (delay_toggle[window]),
      .delay         (window_delay[window]),
      .outage        (window_outage[window])
    );
  end

  logic             tx_valid = 1'b1;
  logic [31:0]      tx_data = '0;
  logic             tx_taken;
  logic             tx_valid_taken;
  logic [1:0]       slot_phase;
  logic [7:0]       write_address;
  logic [7:0]       read_base;
  logic [63:0]      history_word;
  logic [3:0][10:0] run_start_age;
  logic [3:0][10:0] run_end_age;
  logic [10:0]      history_end_age;

  top_history_write u_history_write (
    .clk            (core_clk_root),
    .reset_n        (core_reset_n),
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
    .clk             (core_clk_root),
    .reset_n         (core_reset_n),
    .tx_taken        (tx_taken),
    .tx_valid_taken  (tx_valid_taken),
    .run_start_age   (run_start_age),
    .run_end_age     (run_end_age),
    .history_end_age (history_end_age)
  );

  logic [WINDOWS-1:0][39:0] window_data;
  logic [WINDOWS-1:0]       window_valid;
  logic [7:0]               probe_symbol;
  logic                     probe_window_valid;
  logic                     probe_accumulating;
  logic                     probe_dump;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    top_window_readout u_readout (
      .clk             (core_clk_root),
      .delay           (window_delay[window]),
      .outage          (window_outage[window]),
      .slot_phase      (slot_phase),
      .write_address   (write_address),
      .read_base       (read_base),
      .write_data      (history_word),
      .run_start_age   (run_start_age),
      .run_end_age     (run_end_age),
      .history_end_age (history_end_age),
      .window_data     (window_data[window]),
      .window_valid    (window_valid[window])
    );
  end

  top_window_readout #(
    .FIRST_SYMBOL    (1),
    .SYMBOLS         (1)
  ) u_probe_readout (
    .clk             (core_clk_root),
    .delay           (probe_delay),
    .outage          (1'b0),
    .slot_phase      (slot_phase),
    .write_address   (write_address),
    .read_base       (read_base),
    .write_data      (history_word),
    .run_start_age   (run_start_age),
    .run_end_age     (run_end_age),
    .history_end_age (history_end_age),
    .window_data     (probe_symbol),
    .window_valid    (probe_window_valid)
  );

  top_alignment u_alignment (
    .clk             (core_clk_root),
    .reset_n         (core_reset_n),
    .position        (position),
    .position_valid  (position_valid),
    .lane_active     (lane_running),
    .realign_request (realign_request),
    .deskew_delay    (deskew_delay),
    .deskew_load     (deskew_load),
    .deskew_drop     (deskew_drop),
    .target          (target),
    .target_valid    (target_valid),
    .alignment_error (alignment_error)
  );

  logic         profile_write;
  logic         profile_write_last;
  logic [11:0]  profile_write_delay;
  logic [127:0] profile_word;

  top_probe_sweep u_probe_sweep (
    .clk                (core_clk_root),
    .reset_n            (core_reset_n),
    .go_request         (go_request),
    .sweep_start        (sweep_start),
    .sweep_count        (sweep_count),
    .sweep_dwell_log2   (sweep_dwell_log2),
    .sweep_shift        (sweep_shift),
    .probe_ready        (lane_probe_ready),
    .probe_magnitude    (lane_probe_magnitude),
    .probe_delay        (probe_delay),
    .probe_accumulating (probe_accumulating),
    .probe_dump         (probe_dump),
    .write_request      (profile_write),
    .write_last         (profile_write_last),
    .write_delay        (profile_write_delay),
    .write_data         (profile_word)
  );

  top_profile_store u_profile_store (
    .clk               (core_clk_root),
    .reset_n           (core_reset_n),
    .write_request     (profile_write),
    .write_last        (profile_write_last),
    .write_delay       (profile_write_delay),
    .write_data        (profile_word),
    .read_toggle       (profile_read_toggle),
    .read_index        (profile_read_index),
    .read_data         (profile_read_data),
    .read_done_toggle  (profile_read_done_toggle),
    .sweep_done_toggle (sweep_done_toggle)
  );

  logic [7:0][WINDOWS-1:0][39:0] bus_window_data;
  logic [7:0][WINDOWS-1:0]       bus_window_valid;
  logic [7:0][7:0]               bus_probe_data;
  logic [7:0]                    bus_probe_valid;
  logic [7:0]                    bus_probe_dump;
  logic [7:0]                    bus_lms_enable;
  logic [7:0][3:0]               bus_lms_mu;
  logic [7:0]                    bus_tap_clear;
  logic [7:0][5:0]               bus_tap_select;
  logic [7:0][6:0]               bus_deskew_delay;
  logic [7:0]                    bus_deskew_load;
  logic [7:0]                    bus_deskew_drop;

  top_broadcast #(
    .WINDOWS (WINDOWS)
  ) u_broadcast (
    .clk               (core_clk_root),
    .window_data       (window_data),
    .window_valid      (window_valid),
    .probe_data        (probe_symbol),
    .probe_valid       (probe_window_valid & probe_accumulating),
    .probe_dump        (probe_dump),
    .lms_enable        (lms_enable),
    .lms_mu            (lms_mu),
    .tap_clear         (tap_clear),
    .tap_select        (tap_select),
    .deskew_delay      (deskew_delay),
    .deskew_load       (deskew_load),
    .deskew_drop       (deskew_drop),
    .lane_window_data  (bus_window_data),
    .lane_window_valid (bus_window_valid),
    .lane_probe_data   (bus_probe_data),
    .lane_probe_valid  (bus_probe_valid),
    .lane_probe_dump   (bus_probe_dump),
    .lane_lms_enable   (bus_lms_enable),
    .lane_lms_mu       (bus_lms_mu),
    .lane_tap_clear    (bus_tap_clear),
    .lane_tap_select   (bus_tap_select),
    .lane_deskew_delay (bus_deskew_delay),
    .lane_deskew_load  (bus_deskew_load),
    .lane_deskew_drop  (bus_deskew_drop)
  );

  // ------------------------------------------------------------------------
  // Lane stand-ins
  // ------------------------------------------------------------------------
  // Each lane captures its bus at the pin, answers a tap select two cycles
  // later and reports dump i (from 0) twelve cycles later. The first eight
  // dumps report half magnitudes of 500 x (lane + 1) x (i + 1), which meet
  // the clamp from the fourth on. Later dumps report 2^22 - 1 - 1000 x lane,
  // which fills every bit of the 25-bit sum.
  logic [7:0][6:0]  partition_position = '0;
  logic [7:0]       partition_position_valid = '0;
  logic [7:0]       partition_aligned = '0;
  logic [7:0]       partition_active = '0;
  logic [7:0]       partition_overflow = '0;
  logic [7:0]       partition_underflow = '0;
  logic [7:0]       partition_marker_error = '0;
  logic [7:0][27:0] partition_tap_value;
  logic [7:0][21:0] partition_probe_magnitude = '0;
  logic [7:0]       partition_probe_ready = '0;
  logic [7:0][5:0]  pin_tap_select;
  logic [7:0][11:0] dump_pipe;
  int               dumps_seen [8];

  always @(posedge core_clk_root) begin
    for (int lane = 0; lane < 8; lane++) begin
      pin_tap_select[lane]      <= bus_tap_select[lane];
      partition_tap_value[lane] <= {4'(lane), 18'h2A5A5, pin_tap_select[lane]};
      dump_pipe[lane]           <= {dump_pipe[lane][10:0], bus_probe_dump[lane]};
      partition_probe_ready[lane] <= dump_pipe[lane][11];
      if (dump_pipe[lane][11]) begin
        if (dumps_seen[lane] < 8) begin
          partition_probe_magnitude[lane] <= 22'(500 * (lane + 1) * (dumps_seen[lane] + 1));
        end else begin
          partition_probe_magnitude[lane] <= 22'((1 << 22) - 1 - 1000 * lane);
        end
        dumps_seen[lane]++;
      end
    end
  end

  top_lane_status u_lane_status (
    .clk                  (core_clk_root),
    .reset_n              (core_reset_n),
    .marker_position      (partition_position),
    .marker_valid         (partition_position_valid),
    .aligned              (partition_aligned),
    .lane_active          (partition_active),
    .buffer_overflow      (partition_overflow),
    .buffer_underflow     (partition_underflow),
    .marker_error         (partition_marker_error),
    .tap_value            (partition_tap_value),
    .probe_magnitude      (partition_probe_magnitude),
    .probe_ready          (partition_probe_ready),
    .flag_clear           (flag_clear),
    .flag_clear_toggle    (flag_clear_toggle),
    .position             (position),
    .position_valid       (position_valid),
    .lane_aligned         (lane_aligned),
    .lane_running         (lane_running),
    .lane_tap_value       (lane_tap_value),
    .lane_probe_magnitude (lane_probe_magnitude),
    .lane_probe_ready     (lane_probe_ready),
    .lane_flags           (lane_flags)
  );

  // ------------------------------------------------------------------------
  // Transmit symbols
  // ------------------------------------------------------------------------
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

  always @(posedge core_clk) begin
    tx_data <= #200ps tx_word(edge_now() + 1);
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      errors++;
      if (errors < 40) begin
        $display("edge %0d %s: %0h, expected %0h", edge_now(), what, actual, expected);
      end
    end
  endtask

  initial begin
    #200us;
    $fatal(1, "register_tb: watchdog expired at edge %0d", edge_now());
  end

  // ------------------------------------------------------------------------
  // AXI master
  // ------------------------------------------------------------------------
  // Tasks start right after a cfg_clk edge. Each returns the core edge at
  // which its request was accepted. The clocks of the design come through
  // clock cells, so inputs change 200 ps after an edge and outputs are
  // sampled at the falling edge before each rising edge.
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  always @(negedge axi_aclk) begin
    seen_awready = axi_awready;
    seen_wready  = axi_wready;
    seen_bvalid  = axi_bvalid;
    seen_bresp   = axi_bresp;
    seen_arready = axi_arready;
    seen_rvalid  = axi_rvalid;
    seen_rdata   = axi_rdata;
    seen_rresp   = axi_rresp;
  end
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int accept_edge, output logic [1:0] response);
    axi_awvalid <= #200ps 1'b1;
    axi_awaddr  <= #200ps address;
    axi_wvalid  <= #200ps 1'b1;
    axi_wdata   <= #200ps data;
    axi_wstrb   <= #200ps strobe;
    do begin
      @(posedge axi_aclk);
    end while (!(seen_awready && seen_wready));
    accept_edge = edge_now();
    axi_awvalid <= #200ps 1'b0;
    axi_wvalid  <= #200ps 1'b0;
    do begin
      @(posedge axi_aclk);
    end while (!seen_bvalid);
    response = seen_bresp;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accept_edge);
    axi_arvalid <= #200ps 1'b1;
    axi_araddr  <= #200ps address;
    do begin
      @(posedge axi_aclk);
    end while (!seen_arready);
    accept_edge = edge_now();
    axi_arvalid <= #200ps 1'b0;
    do begin
      @(posedge axi_aclk);
    end while (!seen_rvalid);
    data     = seen_rdata;
    response = seen_rresp;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output int accept_edge);
    logic [1:0] response;
    axi_write(address, data, 4'hF, accept_edge, response);
    expect_equal($sformatf("write response %h", address), response, 2'b00);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         accept_edge;
    axi_read(address, data, response, accept_edge);
    expect_equal($sformatf("read response %h", address), response, 2'b00);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    expect_equal($sformatf("read %h", address), data, expected);
  endtask

  // ------------------------------------------------------------------------
  // Reset and first access
  // ------------------------------------------------------------------------
  // Requests wait on the port through reset. They must be accepted at
  // edge 10, and nothing is accepted or answered before.
  int first_write_edge;
  int first_read_edge;
  int cfg_phase_seen [2];

  task automatic reset_and_first_access(input int length);
    core_rst_n  <= #200ps 1'b0;
    axi_awvalid <= #200ps 1'b1;
    axi_awaddr  <= #200ps 16'h0008;
    axi_wvalid  <= #200ps 1'b1;
    axi_wdata   <= #200ps 32'h0000_0005;
    axi_wstrb   <= #200ps 4'hF;
    axi_arvalid <= #200ps 1'b1;
    axi_araddr  <= #200ps 16'h0000;
    repeat (length) @(posedge core_clk);
    #800ps;
    core_rst_n <= 1'b1;
    edge0_time  = $realtime + 0.2;
    first_write_edge = -100;
    first_read_edge  = -100;
    while (first_write_edge < 0 || first_read_edge < 0) begin
      @(posedge axi_aclk);
      if (seen_awready && seen_wready && first_write_edge < 0) begin
        first_write_edge = edge_now();
        axi_awvalid <= #200ps 1'b0;
        axi_wvalid  <= #200ps 1'b0;
      end
      if (seen_arready && first_read_edge < 0) begin
        first_read_edge = edge_now();
        axi_arvalid <= #200ps 1'b0;
      end
    end
    cfg_phase_seen[first_write_edge % 2]++;
    expect_equal("first write at edge 10", first_write_edge, 10);
    expect_equal("first read at edge 10", first_read_edge, 10);
    repeat (3) @(posedge axi_aclk);
  endtask

  // In four-state simulation the handshake outputs and axi_aclk must be
  // known from the third core cycle of the first reset on.
  always @(negedge core_clk) begin
    if ($realtime > 3.0) begin
      checks++;
      if ($isunknown({axi_aclk, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        errors++;
        if (errors < 40) begin
          $display("edge %0d: unknown AXI handshake or clock", edge_now());
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (!core_rst_n || edge_now() < 4) begin
      checks++;
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        errors++;
        if (errors < 40) begin
          $display("edge %0d: AXI port active in reset", edge_now());
        end
      end
    end
    if (core_rst_n && edge_now() >= 0 && edge_now() <= 4) begin
      expect_equal($sformatf("top reset after edge %0d", edge_now()), core_reset_n, edge_now() >= 2);
      expect_equal($sformatf("partition reset after edge %0d", edge_now()), partition_reset_n, edge_now() >= 3);
      expect_equal($sformatf("transmit taken at edge %0d", edge_now()), tx_taken, edge_now() >= 3);
    end
  end

  // ------------------------------------------------------------------------
  // Launch monitor
  // ------------------------------------------------------------------------
  // Values on the partition bus launched at edge tau belong to word tau+9.
  // The monitor keeps them by word for lanes 0 and 7 (north and south).
  localparam int HISTORY = 4096;

  logic                     seen_lms_enable [HISTORY];
  logic [3:0]               seen_lms_mu [HISTORY];
  logic                     seen_tap_clear [HISTORY];
  logic                     seen_drop [HISTORY];
  logic                     seen_probe_valid [HISTORY];
  logic                     seen_probe_dump [HISTORY];
  logic [7:0]               seen_probe_symbol [HISTORY];
  logic [WINDOWS-1:0]       seen_valid [HISTORY];
  logic [WINDOWS-1:0][39:0] seen_data [HISTORY];

  always @(negedge core_clk) begin
    int word;
    word = (edge_now() + 9) % HISTORY;
    if (edge_now() >= 0) begin
      seen_lms_enable[word]  = bus_lms_enable[0];
      seen_lms_mu[word]      = bus_lms_mu[0];
      seen_tap_clear[word]   = bus_tap_clear[0];
      seen_drop[word]        = bus_deskew_drop[0];
      seen_probe_valid[word] = bus_probe_valid[0];
      seen_probe_dump[word]  = bus_probe_dump[0];
      seen_probe_symbol[word] = bus_probe_data[0];
      seen_valid[word]       = bus_window_valid[0];
      seen_data[word]        = bus_window_data[0];
      checks++;
      if (bus_lms_enable[7] !== bus_lms_enable[0] || bus_window_valid[7] !== bus_window_valid[0]
          || bus_window_data[7] !== bus_window_data[0] || bus_tap_clear[7] !== bus_tap_clear[0]) begin
        errors++;
        $display("edge %0d: the two halves of the spine differ", edge_now());
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  int          write_edge;
  int          read_edge;
  logic [31:0] data;
  logic [1:0]  response;
  logic [15:0] unmapped [$];

  // The revision and the window count that the run expects come from its
  // plusargs and not from the package, so a copy of another build fails at
  // the ID and the window registers.
  int          build_revision;
  int          build_windows;
  logic [31:0] identity;

  initial begin
    if (!$value$plusargs("revision=%d", build_revision)) begin
      build_revision = 1;
    end
    if (!$value$plusargs("windows=%d", build_windows)) begin
      build_windows = 4;
    end
    if (build_revision < 1 || build_revision > 3 || build_windows < 1 || build_windows > 8) begin
      $fatal(1, "register_tb: no expectations for revision %0d at %0d windows", build_revision, build_windows);
    end
    identity = {16'h414C, 8'(build_windows), 8'(build_revision)};
    $display("register_tb: revision 0x%02h at %0d windows, ID %h", build_revision, build_windows, identity);

    repeat (20) @(posedge core_clk);
    // The release fixes the cfg_clk phase, so resets of 16 and 17 cycles
    // give the same one.
    reset_and_first_access(16);
    reset_and_first_access(17);
    reset_and_first_access(16);
    expect_equal("one cfg_clk phase after every reset", cfg_phase_seen[1], 0);

    // Values after reset, MU holding the first write, and identification
    expect_read(16'h0000, identity);
    expect_read(16'h0004, 32'h0);
    expect_read(16'h0008, 32'h5);
    expect_read(16'h0014, 32'h0);
    for (int window = 0; window < build_windows; window++) begin
      expect_read(16'h0020 + 16'(4 * window), 32'h0);
    end
    expect_read(16'h0040, 32'h0);
    expect_read(16'h0044, 32'h0);
    expect_read(16'h0048, 32'h0);
    expect_read(16'h004C, 32'h0);

    // Unmapped addresses, read-only registers and byte strobes
    unmapped = '{16'h001C, 16'h0050, 16'h0120, 16'h6000};
    for (int window = build_windows; window < 8; window++) begin
      unmapped.push_back(16'h0020 + 16'(4 * window));
    end
    foreach (unmapped[k]) begin
      axi_read(unmapped[k], data, response, read_edge);
      expect_equal($sformatf("read %h unmapped", unmapped[k]), response, 2'b10);
      expect_equal($sformatf("read %h is zero", unmapped[k]), data, 0);
      axi_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, write_edge, response);
      expect_equal($sformatf("write %h unmapped", unmapped[k]), response, 2'b10);
    end
    axi_write(16'h0000, 32'h1234_5678, 4'hF, write_edge, response);
    expect_equal("write to ID", response, 2'b00);
    expect_read(16'h0000, identity);
    axi_write(16'h0022, 32'h0000_0ABC, 4'b0001, write_edge, response);
    expect_read(16'h0020, 32'h0000_00BC);
    axi_write(16'h0020, 32'h0000_0A00, 4'b0010, write_edge, response);
    expect_read(16'h0020, 32'h0000_0ABC);
    write_word(16'h0020, 32'h0000_0000, write_edge);

    // Each window register holds its own value
    for (int window = 0; window < build_windows; window++) begin
      write_word(16'h0020 + 16'(4 * window), 32'h0000_0100 + 32'(17 * window), write_edge);
    end
    for (int window = 0; window < build_windows; window++) begin
      expect_read(16'h0020 + 16'(4 * window), 32'h0000_0100 + 32'(17 * window));
      write_word(16'h0020 + 16'(4 * window), 32'h0000_0000, write_edge);
    end

    // A read and a write accepted at the same edge return the old value
    fork
      axi_write(16'h0008, 32'h0000_0009, 4'hF, write_edge, response);
      begin
        @(posedge axi_aclk);
        axi_read(16'h0008, data, response, read_edge);
      end
    join
    expect_equal("read and write at one edge", read_edge, write_edge);
    expect_equal("read at the write edge returns the old value", data, 32'h5);
    expect_read(16'h0008, 32'h9);

    // A second write waits while the first response is not taken
    axi_bready <= #200ps 1'b0;
    axi_write(16'h0008, 32'h0000_0003, 4'hF, write_edge, response);
    axi_awvalid <= #200ps 1'b1;
    axi_awaddr  <= #200ps 16'h0008;
    axi_wvalid  <= #200ps 1'b1;
    axi_wdata   <= #200ps 32'h0000_0009;
    repeat (6) begin
      @(posedge axi_aclk);
      expect_equal("write ready while a response waits", seen_awready | seen_wready, 0);
    end
    axi_bready <= #200ps 1'b1;
    do begin
      @(posedge axi_aclk);
    end while (!(seen_awready && seen_wready));
    axi_awvalid <= #200ps 1'b0;
    axi_wvalid  <= #200ps 1'b0;
    repeat (2) @(posedge axi_aclk);
    expect_read(16'h0008, 32'h9);

    // Wait for history behind every window
    repeat (400) @(posedge axi_aclk);

    // LMS_EN and MU take effect at output word w+16
    write_word(16'h0004, 32'h0000_0001, write_edge);
    repeat (20) @(posedge core_clk);
    expect_equal("LMS_EN old at w+15", seen_lms_enable[(write_edge + 15) % HISTORY], 0);
    expect_equal("LMS_EN new at w+16", seen_lms_enable[(write_edge + 16) % HISTORY], 1);
    write_word(16'h0008, 32'h0000_000C, write_edge);
    repeat (20) @(posedge core_clk);
    expect_equal("MU old at w+15", seen_lms_mu[(write_edge + 15) % HISTORY], 9);
    expect_equal("MU new at w+16", seen_lms_mu[(write_edge + 16) % HISTORY], 12);
    expect_read(16'h0004, 32'h1);

    // TAP_CLEAR and REALIGN are single words at w+16 and read as zero
    write_word(16'h0004, 32'h0000_0007, write_edge);
    repeat (20) @(posedge core_clk);
    for (int word = write_edge + 10; word < write_edge + 22; word++) begin
      expect_equal($sformatf("TAP_CLEAR at w+%0d", word - write_edge), seen_tap_clear[word % HISTORY], word == write_edge + 16);
      expect_equal($sformatf("REALIGN at w+%0d", word - write_edge), seen_drop[word % HISTORY], word == write_edge + 16);
    end
    expect_read(16'h0004, 32'h1);

    // WIN_DELAY: invalid for words w+16 to w+47, the new delay from w+48
    write_word(16'h0024, 32'h0000_0064, write_edge);
    repeat (60) @(posedge core_clk);
    for (int word = write_edge + 8; word < write_edge + 56; word++) begin
      expect_equal($sformatf("window 1 valid at w+%0d", word - write_edge), seen_valid[word % HISTORY][1],
                   word < write_edge + 16 || word > write_edge + 47);
      expect_equal($sformatf("window 0 valid at w+%0d", word - write_edge), seen_valid[word % HISTORY][0], 1);
      expect_equal($sformatf("window 1 symbols at w+%0d", word - write_edge), seen_data[word % HISTORY][1],
                   word < write_edge + 16 ? window_symbols(word, 0) : word > write_edge + 47 ? window_symbols(word, 100)
                                                                                             : seen_data[word % HISTORY][1]);
    end

    // A second write keeps the outage going and moves the switch
    write_word(16'h0024, 32'h0000_0010, write_edge);
    repeat (5) @(posedge axi_aclk);
    write_word(16'h0024, 32'h0000_0011, read_edge);
    repeat (60) @(posedge core_clk);
    for (int word = write_edge + 8; word < read_edge + 56; word++) begin
      expect_equal($sformatf("window 1 valid at w+%0d", word - write_edge), seen_valid[word % HISTORY][1],
                   word < write_edge + 16 || word > read_edge + 47);
    end
    expect_equal("second delay in force", seen_data[(read_edge + 48) % HISTORY][1], window_symbols(read_edge + 48, 17));

    // TAP_SELECT reaches TAP_VALUE within 8 cfg_clk cycles
    write_word(16'h0014, 32'h0000_1506, write_edge);
    repeat (5) @(posedge axi_aclk);
    axi_read(16'h0018, data, response, read_edge);
    expect_equal("TAP_VALUE read within 8 cfg cycles", read_edge - write_edge <= 16, 1);
    expect_equal("TAP_VALUE of lane 6 tap 21", data, {4'h0, 4'h6, 18'h2A5A5, 6'h15});
    expect_read(16'h0014, 32'h0000_1506);
    write_word(16'h0014, 32'h0000_0A03, write_edge);
    repeat (5) @(posedge axi_aclk);
    axi_read(16'h0018, data, response, read_edge);
    expect_equal("TAP_VALUE of lane 3 tap 10", data, {4'h0, 4'h3, 18'h2A5A5, 6'h0A});

    // Sticky lane flags: set by a pulse, kept, cleared by a write of one
    @(posedge core_clk);
    partition_overflow[2]     <= #200ps 1'b1;
    partition_marker_error[2] <= #200ps 1'b1;
    @(posedge core_clk);
    partition_overflow[2]     <= #200ps 1'b0;
    partition_marker_error[2] <= #200ps 1'b0;
    repeat (8) @(posedge axi_aclk);
    expect_read(16'h0108, 32'h000A_0000);
    axi_write(16'h0108, 32'h000E_0000, 4'b1011, write_edge, response);
    expect_read(16'h0108, 32'h000A_0000);
    write_word(16'h0108, 32'h0002_0000, write_edge);
    expect_read(16'h0108, 32'h0008_0000);
    write_word(16'h0108, 32'h000E_0000, write_edge);
    expect_read(16'h0108, 32'h0000_0000);

    // Probe sweep: 8 delays from 16, dwell 2^4, SHIFT 1, GO at edge w
    write_word(16'h0040, 32'h0000_0010, write_edge);
    write_word(16'h0044, 32'h0000_0000, write_edge);
    write_word(16'h0048, 32'h0001_0201, write_edge);
    read_word(16'h004C, data);
    expect_equal("BUSY and DONE after GO", data[1:0], 2'b01);
    run_sweep_checks(write_edge, 16, 1, 0);

    // Second sweep: 8 delays from 256, SHIFT 15, near-full lane values
    write_word(16'h0040, 32'h0000_0100, write_edge);
    write_word(16'h0048, 32'h000F_0401, write_edge);
    run_sweep_checks(write_edge, 256, 15, 8);

    $display("register_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "register_tb failed");
    end
    $finish;
  end

  function automatic logic [39:0] window_symbols(input int word, input int delay);
    for (int i = 0; i < 5; i++) begin
      window_symbols[8*i +: 8] = symbol_hash(4 * word - 129 - delay + i);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sweep checks
  // ------------------------------------------------------------------------
  // DWELL_LOG2 of 2 acts as 4, so a step is 32 + 16 words. Step i
  // accumulates words w+16+48i+32 to w+16+48i+47 and dumps with the last.
  // The lanes report dump n of the run, and each entry is
  // min(65535, 2 x sum >> SHIFT) of the eight halves.
  function automatic longint lane_half(input int lane, input int dump);
    if (dump < 8) begin
      lane_half = 500 * (lane + 1) * (dump + 1);
    end else begin
      lane_half = (1 << 22) - 1 - 1000 * lane;
    end
  endfunction

  task automatic run_sweep_checks(input int go_edge, input int first_delay, input int shift, input int first_dump);
    int          last_word;
    logic [31:0] profile [4];
    longint      sum;
    longint      entry;
    int          busy_clear_edge;

    last_word = go_edge + 16 + 8 * 48 - 1;
    write_word(16'h0048, 32'h0000_0C01, write_edge);
    expect_equal("GO while BUSY ignored", u_axi_regs.sweep_dwell_log2, 4);
    while (u_axi_regs.busy) begin
      @(posedge axi_aclk);
    end
    busy_clear_edge = edge_now();
    checks++;
    if (busy_clear_edge > last_word + 64) begin
      errors++;
      $display("BUSY cleared at edge %0d, more than 64 after the last word %0d", busy_clear_edge, last_word);
    end
    for (int word = go_edge + 16; word < go_edge + 16 + 8 * 48; word++) begin
      int position_in_step;
      int delay;
      position_in_step = (word - go_edge - 16) % 48;
      delay            = first_delay + (word - go_edge - 16) / 48;
      expect_equal($sformatf("probe valid at w+%0d", word - go_edge), seen_probe_valid[word % HISTORY],
                   position_in_step >= 32);
      expect_equal($sformatf("probe dump at w+%0d", word - go_edge), seen_probe_dump[word % HISTORY],
                   position_in_step == 47);
      if (position_in_step >= 32) begin
        expect_equal($sformatf("probe symbol m_1 at w+%0d", word - go_edge), seen_probe_symbol[word % HISTORY],
                     symbol_hash(4 * word - 128 - delay));
      end
    end
    expect_equal("probe valid ends", seen_probe_valid[(last_word + 1) % HISTORY], 0);
    expect_read(16'h004C, {4'h0, 12'(first_delay + 7), 14'd0, 2'b10});

    for (int word = 0; word < 4; word++) begin
      read_word(16'h4000 + 16'(4 * (first_delay / 2 + word)), profile[word]);
    end
    for (int step = 0; step < 8; step++) begin
      sum = 0;
      for (int lane = 0; lane < 8; lane++) begin
        sum += lane_half(lane, first_dump + step);
      end
      entry = (2 * sum) >> shift;
      if (entry > 65535) begin
        entry = 65535;
      end
      expect_equal($sformatf("profile entry of delay %0d", first_delay + step), profile[step / 2][16 * (step % 2) +: 16],
                   entry);
    end
  endtask

endmodule
