// ==========================================================================
// alunite_rc.sv
// Reflection canceler top with eight lane partitions
// ==========================================================================

module alunite_rc #(
  parameter int WINDOWS = alunite_pkg::WINDOWS
) (
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [27:0]  lane0_data,
  input  logic [3:0]   lane0_mark,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [27:0]  lane1_data,
  input  logic [3:0]   lane1_mark,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [27:0]  lane2_data,
  input  logic [3:0]   lane2_mark,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [27:0]  lane3_data,
  input  logic [3:0]   lane3_mark,
  input  logic         lane4_clk,
  input  logic         lane4_rst_n,
  input  logic [27:0]  lane4_data,
  input  logic [3:0]   lane4_mark,
  input  logic         lane5_clk,
  input  logic         lane5_rst_n,
  input  logic [27:0]  lane5_data,
  input  logic [3:0]   lane5_mark,
  input  logic         lane6_clk,
  input  logic         lane6_rst_n,
  input  logic [27:0]  lane6_data,
  input  logic [3:0]   lane6_mark,
  input  logic         lane7_clk,
  input  logic         lane7_rst_n,
  input  logic [27:0]  lane7_data,
  input  logic [3:0]   lane7_mark,
  input  logic         tx_valid,
  input  logic [31:0]  tx_data,
  output logic [7:0]   out_valid,
  output logic [287:0] out_data,
  output logic         axi_aclk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic       core_clk_root;
  logic [7:0] lane_clk_root;
  logic       cfg_clk;
  logic       core_reset_n;
  logic       partition_reset_n;
  logic       cfg_reset_n;

  top_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .lane_clk          ({lane7_clk, lane6_clk, lane5_clk, lane4_clk, lane3_clk, lane2_clk, lane1_clk, lane0_clk}),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .core_clk_root     (core_clk_root),
    .lane_clk_root     (lane_clk_root),
    .cfg_clk           (cfg_clk),
    .core_reset_n      (core_reset_n),
    .partition_reset_n (partition_reset_n),
    .cfg_reset_n       (cfg_reset_n)
  );

  assign axi_aclk = cfg_clk;

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // Configuration in core time
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // Transmit history
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // Window readout
  // ------------------------------------------------------------------------
  // Copies 0 to WINDOWS-1 serve the windows, the last one the probe
  logic [WINDOWS-1:0][39:0] window_data;
  logic [WINDOWS-1:0]       window_valid;
  logic [7:0]               probe_symbol;
  logic                     probe_window_valid;
  logic                     probe_accumulating;
  logic                     probe_dump;
  logic                     probe_valid;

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

  // The probe correlator uses symbol m_1 alone, so only that symbol is read
  // out and sent.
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

  assign probe_valid = probe_window_valid & probe_accumulating;

  // ------------------------------------------------------------------------
  // Alignment
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // Probe sweep and delay profile
  // ------------------------------------------------------------------------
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

  // ------------------------------------------------------------------------
  // Broadcast to the partitions
  // ------------------------------------------------------------------------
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
    .probe_valid       (probe_valid),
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
  // Lane partitions
  // ------------------------------------------------------------------------
  logic [7:0][27:0] partition_tap_value;
  logic [7:0][6:0]  partition_marker_position;
  logic [7:0]       partition_marker_valid;
  logic [7:0]       partition_aligned;
  logic [7:0]       partition_lane_active;
  logic [7:0]       partition_buffer_overflow;
  logic [7:0]       partition_buffer_underflow;
  logic [7:0]       partition_marker_error;
  logic [7:0][21:0] partition_probe_magnitude;
  logic [7:0]       partition_probe_ready;
  logic [7:0][35:0] partition_out_data;
  logic [7:0]       partition_out_valid;

  rc_lane u_lane0 (
    .lane_clk         (lane_clk_root[0]),
    .lane_rst_n       (lane0_rst_n),
    .lane_data        (lane0_data),
    .lane_mark        (lane0_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[0]),
    .win_valid        (bus_window_valid[0]),
    .probe_data       (bus_probe_data[0]),
    .probe_valid      (bus_probe_valid[0]),
    .probe_dump       (bus_probe_dump[0]),
    .lms_enable       (bus_lms_enable[0]),
    .lms_mu           (bus_lms_mu[0]),
    .tap_clear        (bus_tap_clear[0]),
    .tap_select       (bus_tap_select[0]),
    .tap_value        (partition_tap_value[0]),
    .deskew_delay     (bus_deskew_delay[0]),
    .deskew_load      (bus_deskew_load[0]),
    .deskew_drop      (bus_deskew_drop[0]),
    .marker_position  (partition_marker_position[0]),
    .marker_valid     (partition_marker_valid[0]),
    .aligned          (partition_aligned[0]),
    .lane_active      (partition_lane_active[0]),
    .buffer_overflow  (partition_buffer_overflow[0]),
    .buffer_underflow (partition_buffer_underflow[0]),
    .marker_error     (partition_marker_error[0]),
    .probe_magnitude  (partition_probe_magnitude[0]),
    .probe_ready      (partition_probe_ready[0]),
    .out_data         (partition_out_data[0]),
    .out_valid        (partition_out_valid[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  rc_lane u_lane1 (
    .lane_clk         (lane_clk_root[1]),
    .lane_rst_n       (lane1_rst_n),
    .lane_data        (lane1_data),
    .lane_mark        (lane1_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[1]),
    .win_valid        (bus_window_valid[1]),
    .probe_data       (bus_probe_data[1]),
    .probe_valid      (bus_probe_valid[1]),
    .probe_dump       (bus_probe_dump[1]),
    .lms_enable       (bus_lms_enable[1]),
    .lms_mu           (bus_lms_mu[1]),
    .tap_clear        (bus_tap_clear[1]),
    .tap_select       (bus_tap_select[1]),
    .tap_value        (partition_tap_value[1]),
    .deskew_delay     (bus_deskew_delay[1]),
    .deskew_load      (bus_deskew_load[1]),
    .deskew_drop      (bus_deskew_drop[1]),
    .marker_position  (partition_marker_position[1]),
    .marker_valid     (partition_marker_valid[1]),
    .aligned          (partition_aligned[1]),
    .lane_active      (partition_lane_active[1]),
    .buffer_overflow  (partition_buffer_overflow[1]),
    .buffer_underflow (partition_buffer_underflow[1]),
    .marker_error     (partition_marker_error[1]),
    .probe_magnitude  (partition_probe_magnitude[1]),
    .probe_ready      (partition_probe_ready[1]),
    .out_data         (partition_out_data[1]),
    .out_valid        (partition_out_valid[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  rc_lane u_lane2 (
    .lane_clk         (lane_clk_root[2]),
    .lane_rst_n       (lane2_rst_n),
    .lane_data        (lane2_data),
    .lane_mark        (lane2_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[2]),
    .win_valid        (bus_window_valid[2]),
    .probe_data       (bus_probe_data[2]),
    .probe_valid      (bus_probe_valid[2]),
    .probe_dump       (bus_probe_dump[2]),
    .lms_enable       (bus_lms_enable[2]),
    .lms_mu           (bus_lms_mu[2]),
    .tap_clear        (bus_tap_clear[2]),
    .tap_select       (bus_tap_select[2]),
    .tap_value        (partition_tap_value[2]),
    .deskew_delay     (bus_deskew_delay[2]),
    .deskew_load      (bus_deskew_load[2]),
    .deskew_drop      (bus_deskew_drop[2]),
    .marker_position  (partition_marker_position[2]),
    .marker_valid     (partition_marker_valid[2]),
    .aligned          (partition_aligned[2]),
    .lane_active      (partition_lane_active[2]),
    .buffer_overflow  (partition_buffer_overflow[2]),
    .buffer_underflow (partition_buffer_underflow[2]),
    .marker_error     (partition_marker_error[2]),
    .probe_magnitude  (partition_probe_magnitude[2]),
    .probe_ready      (partition_probe_ready[2]),
    .out_data         (partition_out_data[2]),
    .out_valid        (partition_out_valid[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  rc_lane u_lane3 (
    .lane_clk         (lane_clk_root[3]),
    .lane_rst_n       (lane3_rst_n),
    .lane_data        (lane3_data),
    .lane_mark        (lane3_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[3]),
    .win_valid        (bus_window_valid[3]),
    .probe_data       (bus_probe_data[3]),
    .probe_valid      (bus_probe_valid[3]),
    .probe_dump       (bus_probe_dump[3]),
    .lms_enable       (bus_lms_enable[3]),
    .lms_mu           (bus_lms_mu[3]),
    .tap_clear        (bus_tap_clear[3]),
    .tap_select       (bus_tap_select[3]),
    .tap_value        (partition_tap_value[3]),
    .deskew_delay     (bus_deskew_delay[3]),
    .deskew_load      (bus_deskew_load[3]),
    .deskew_drop      (bus_deskew_drop[3]),
    .marker_position  (partition_marker_position[3]),
    .marker_valid     (partition_marker_valid[3]),
    .aligned          (partition_aligned[3]),
    .lane_active      (partition_lane_active[3]),
    .buffer_overflow  (partition_buffer_overflow[3]),
    .buffer_underflow (partition_buffer_underflow[3]),
    .marker_error     (partition_marker_error[3]),
    .probe_magnitude  (partition_probe_magnitude[3]),
    .probe_ready      (partition_probe_ready[3]),
    .out_data         (partition_out_data[3]),
    .out_valid        (partition_out_valid[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  rc_lane u_lane4 (
    .lane_clk         (lane_clk_root[4]),
    .lane_rst_n       (lane4_rst_n),
    .lane_data        (lane4_data),
    .lane_mark        (lane4_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[4]),
    .win_valid        (bus_window_valid[4]),
    .probe_data       (bus_probe_data[4]),
    .probe_valid      (bus_probe_valid[4]),
    .probe_dump       (bus_probe_dump[4]),
    .lms_enable       (bus_lms_enable[4]),
    .lms_mu           (bus_lms_mu[4]),
    .tap_clear        (bus_tap_clear[4]),
    .tap_select       (bus_tap_select[4]),
    .tap_value        (partition_tap_value[4]),
    .deskew_delay     (bus_deskew_delay[4]),
    .deskew_load      (bus_deskew_load[4]),
    .deskew_drop      (bus_deskew_drop[4]),
    .marker_position  (partition_marker_position[4]),
    .marker_valid     (partition_marker_valid[4]),
    .aligned          (partition_aligned[4]),
    .lane_active      (partition_lane_active[4]),
    .buffer_overflow  (partition_buffer_overflow[4]),
    .buffer_underflow (partition_buffer_underflow[4]),
    .marker_error     (partition_marker_error[4]),
    .probe_magnitude  (partition_probe_magnitude[4]),
    .probe_ready      (partition_probe_ready[4]),
    .out_data         (partition_out_data[4]),
    .out_valid        (partition_out_valid[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  rc_lane u_lane5 (
    .lane_clk         (lane_clk_root[5]),
    .lane_rst_n       (lane5_rst_n),
    .lane_data        (lane5_data),
    .lane_mark        (lane5_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[5]),
    .win_valid        (bus_window_valid[5]),
    .probe_data       (bus_probe_data[5]),
    .probe_valid      (bus_probe_valid[5]),
    .probe_dump       (bus_probe_dump[5]),
    .lms_enable       (bus_lms_enable[5]),
    .lms_mu           (bus_lms_mu[5]),
    .tap_clear        (bus_tap_clear[5]),
    .tap_select       (bus_tap_select[5]),
    .tap_value        (partition_tap_value[5]),
    .deskew_delay     (bus_deskew_delay[5]),
    .deskew_load      (bus_deskew_load[5]),
    .deskew_drop      (bus_deskew_drop[5]),
    .marker_position  (partition_marker_position[5]),
    .marker_valid     (partition_marker_valid[5]),
    .aligned          (partition_aligned[5]),
    .lane_active      (partition_lane_active[5]),
    .buffer_overflow  (partition_buffer_overflow[5]),
    .buffer_underflow (partition_buffer_underflow[5]),
    .marker_error     (partition_marker_error[5]),
    .probe_magnitude  (partition_probe_magnitude[5]),
    .probe_ready      (partition_probe_ready[5]),
    .out_data         (partition_out_data[5]),
    .out_valid        (partition_out_valid[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  rc_lane u_lane6 (
    .lane_clk         (lane_clk_root[6]),
    .lane_rst_n       (lane6_rst_n),
    .lane_data        (lane6_data),
    .lane_mark        (lane6_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[6]),
    .win_valid        (bus_window_valid[6]),
    .probe_data       (bus_probe_data[6]),
    .probe_valid      (bus_probe_valid[6]),
    .probe_dump       (bus_probe_dump[6]),
    .lms_enable       (bus_lms_enable[6]),
    .lms_mu           (bus_lms_mu[6]),
    .tap_clear        (bus_tap_clear[6]),
    .tap_select       (bus_tap_select[6]),
    .tap_value        (partition_tap_value[6]),
    .deskew_delay     (bus_deskew_delay[6]),
    .deskew_load      (bus_deskew_load[6]),
    .deskew_drop      (bus_deskew_drop[6]),
    .marker_position  (partition_marker_position[6]),
    .marker_valid     (partition_marker_valid[6]),
    .aligned          (partition_aligned[6]),
    .lane_active      (partition_lane_active[6]),
    .buffer_overflow  (partition_buffer_overflow[6]),
    .buffer_underflow (partition_buffer_underflow[6]),
    .marker_error     (partition_marker_error[6]),
    .probe_magnitude  (partition_probe_magnitude[6]),
    .probe_ready      (partition_probe_ready[6]),
    .out_data         (partition_out_data[6]),
    .out_valid        (partition_out_valid[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  rc_lane u_lane7 (
    .lane_clk         (lane_clk_root[7]),
    .lane_rst_n       (lane7_rst_n),
    .lane_data        (lane7_data),
    .lane_mark        (lane7_mark),
    .core_clk         (core_clk_root),
    .core_rst_n       (partition_reset_n),
    .win_data         (bus_window_data[7]),
    .win_valid        (bus_window_valid[7]),
    .probe_data       (bus_probe_data[7]),
    .probe_valid      (bus_probe_valid[7]),
    .probe_dump       (bus_probe_dump[7]),
    .lms_enable       (bus_lms_enable[7]),
    .lms_mu           (bus_lms_mu[7]),
    .tap_clear        (bus_tap_clear[7]),
    .tap_select       (bus_tap_select[7]),
    .tap_value        (partition_tap_value[7]),
    .deskew_delay     (bus_deskew_delay[7]),
    .deskew_load      (bus_deskew_load[7]),
    .deskew_drop      (bus_deskew_drop[7]),
    .marker_position  (partition_marker_position[7]),
    .marker_valid     (partition_marker_valid[7]),
    .aligned          (partition_aligned[7]),
    .lane_active      (partition_lane_active[7]),
    .buffer_overflow  (partition_buffer_overflow[7]),
    .buffer_underflow (partition_buffer_underflow[7]),
    .marker_error     (partition_marker_error[7]),
    .probe_magnitude  (partition_probe_magnitude[7]),
    .probe_ready      (partition_probe_ready[7]),
    .out_data         (partition_out_data[7]),
    .out_valid        (partition_out_valid[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  // Chains 16 to 19 of the top are stitched by the flow
  assign scan_out[19:16] = 4'h0;

  // ------------------------------------------------------------------------
  // Lane status
  // ------------------------------------------------------------------------
  top_lane_status u_lane_status (
    .clk                  (core_clk_root),
    .reset_n              (core_reset_n),
    .marker_position      (partition_marker_position),
    .marker_valid         (partition_marker_valid),
    .aligned              (partition_aligned),
    .lane_active          (partition_lane_active),
    .buffer_overflow      (partition_buffer_overflow),
    .buffer_underflow     (partition_buffer_underflow),
    .marker_error         (partition_marker_error),
    .tap_value            (partition_tap_value),
    .probe_magnitude      (partition_probe_magnitude),
    .probe_ready          (partition_probe_ready),
    .flag_clear           (flag_clear),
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
  // Output stage
  // ------------------------------------------------------------------------
  top_output_stage u_output_stage (
    .clk        (core_clk_root),
    .reset_n    (core_reset_n),
    .lane_data  (partition_out_data),
    .lane_valid (partition_out_valid),
    .out_data   (out_data),
    .out_valid  (out_valid)
  );

endmodule
