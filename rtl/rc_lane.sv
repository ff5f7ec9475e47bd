// ==========================================================================
// rc_lane.sv
// Lane partition of the reflection canceler
// ==========================================================================

module rc_lane #(
  parameter int WINDOWS = alunite_pkg::WINDOWS
) (
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,
  input  logic [27:0]             lane_data,
  input  logic [3:0]              lane_mark,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [40*WINDOWS-1:0]   win_data,
  input  logic [WINDOWS-1:0]      win_valid,
  input  logic [7:0]              probe_data,
  input  logic                    probe_valid,
  input  logic                    probe_dump,
  input  logic                    lms_enable,
  input  logic [3:0]              lms_mu,
  input  logic                    tap_clear,
  input  logic [5:0]              tap_select,
  output logic [27:0]             tap_value,
  input  logic [6:0]              deskew_delay,
  input  logic                    deskew_load,
  input  logic                    deskew_drop,
  output logic [6:0]              marker_position,
  output logic                    marker_valid,
  output logic                    aligned,
  output logic                    lane_active,
  output logic                    buffer_overflow,
  output logic                    buffer_underflow,
  output logic                    marker_error,
  output logic [21:0]             probe_magnitude,
  output logic                    probe_ready,
  output logic [35:0]             out_data,
  output logic                    out_valid,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  localparam int TAPS        = 8 * WINDOWS;
  localparam int BUS_BITS    = alunite_pkg::WINDOW_BITS * WINDOWS;
  localparam int TAP_BITS    = alunite_pkg::TAP_BITS;
  localparam int COEF_BITS   = alunite_pkg::COEF_BITS;
  localparam int SAMPLE_BITS = alunite_pkg::SAMPLE_BITS;
  localparam int OUT_BITS    = alunite_pkg::OUT_BITS;
  localparam int SUM_BITS    = COEF_BITS + 2 + ((TAPS > 32) ? 6 : 5);

  // The estimate of a word meets its sample register five stages after the
  // window bus is captured.
  localparam int FIR_STAGES  = 5;

  // ------------------------------------------------------------------------
  // Lane clock domain
  // ------------------------------------------------------------------------

  logic        lane_reset_n;
  logic        write_reset_n;
  logic [31:0] lane_word;

  lane_capture u_capture (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .test_mode     (test_mode),
    .lane_data     (lane_data),
    .lane_mark     (lane_mark),
    .lane_reset_n  (lane_reset_n),
    .write_reset_n (write_reset_n),
    .word          (lane_word)
  );

  // ------------------------------------------------------------------------
  // Core-side pin capture
  // ------------------------------------------------------------------------

  logic                reset_n;
  logic [BUS_BITS-1:0] window_data;
  logic [WINDOWS-1:0]  window_valid;
  logic [7:0]          probe_symbol;
  logic                probe_valid_q;
  logic                probe_dump_q;
  logic                lms_enable_q;
  logic [3:0]          lms_mu_q;
  logic                tap_clear_q;
  logic [5:0]          tap_select_q;
  logic [6:0]          deskew_delay_q;
  logic                deskew_load_q;
  logic                deskew_drop_q;

  lane_bus_capture #(
    .WINDOWS        (WINDOWS)
  ) u_bus_capture (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .win_data       (win_data),
    .win_valid      (win_valid),
    .probe_symbol   (probe_data),
    .probe_valid    (probe_valid),
    .probe_dump     (probe_dump),
    .lms_enable     (lms_enable),
    .lms_mu         (lms_mu),
    .tap_clear      (tap_clear),
    .tap_select     (tap_select),
    .deskew_delay   (deskew_delay),
    .deskew_load    (deskew_load),
    .deskew_drop    (deskew_drop),
    .reset_n        (reset_n),
    .window_data    (window_data),
    .window_valid   (window_valid),
    .probe_symbol_q (probe_symbol),
    .probe_valid_q  (probe_valid_q),
    .probe_dump_q   (probe_dump_q),
    .lms_enable_q   (lms_enable_q),
    .lms_mu_q       (lms_mu_q),
    .tap_clear_q    (tap_clear_q),
    .tap_select_q   (tap_select_q),
    .deskew_delay_q (deskew_delay_q),
    .deskew_load_q  (deskew_load_q),
    .deskew_drop_q  (deskew_drop_q)
  );

  // ------------------------------------------------------------------------
  // Lane state in core_clk
  // ------------------------------------------------------------------------

  logic active;

  // No reset: the lane state is seen through a core reset as well.
  cell_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_active_sync (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .d           (lane_reset_n),
    .q           (active)
  );

  // ------------------------------------------------------------------------
  // Elastic buffer
  // ------------------------------------------------------------------------

  logic [31:0] read_word;
  logic        read_valid;
  logic        overflow;
  logic        underflow;

  lane_elastic_buffer u_buffer (
    .lane_clk      (lane_clk),
    .write_reset_n (write_reset_n),
    .write_word    (lane_word),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .lane_active   (active),
    .read_word     (read_word),
    .read_valid    (read_valid),
    .overflow      (overflow),
    .underflow     (underflow)
  );

  // ------------------------------------------------------------------------
  // Marker search
  // ------------------------------------------------------------------------

  logic [6:0] position;
  logic       position_valid;
  logic       marker_fault;

  lane_marker u_marker (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .lane_active    (active),
    .word_valid     (read_valid),
    .word_mark      (read_word[31:28]),
    .position       (position),
    .position_valid (position_valid),
    .marker_error   (marker_fault)
  );

  // ------------------------------------------------------------------------
  // Deskew
  // ------------------------------------------------------------------------

  logic signed [SAMPLE_BITS-1:0] sample [4];
  logic                          sample_valid;

  lane_deskew u_deskew (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .lane_active  (active),
    .word         (read_word[27:0]),
    .deskew_delay (deskew_delay_q),
    .deskew_load  (deskew_load_q),
    .deskew_drop  (deskew_drop_q),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  // ------------------------------------------------------------------------
  // FIR
  // ------------------------------------------------------------------------

  logic                        clear_gate;
  logic [BUS_BITS-1:0]         window_symbols;
  logic signed [COEF_BITS-1:0] coefficient        [TAPS];
  logic signed [COEF_BITS+1:0] coefficient_triple [TAPS];
  logic signed [SUM_BITS-1:0]  estimate           [4];
  logic                        estimate_owed      [4];

  lane_fir #(
    .WINDOWS            (WINDOWS),
    .STAGES             (FIR_STAGES)
  ) u_fir (
    .clk                (core_clk),
    .window_data        (window_data),
    .window_valid       (window_valid),
    .clear_gate         (clear_gate),
    .coefficient        (coefficient),
    .coefficient_triple (coefficient_triple),
    .window_symbols     (window_symbols),
    .estimate           (estimate),
    .estimate_owed      (estimate_owed)
  );

  // ------------------------------------------------------------------------
  // Cancel and output
  // ------------------------------------------------------------------------

  logic signed [OUT_BITS-1:0] error [4];
  logic                       error_valid;
  logic                       valid_out;

  lane_cancel #(
    .SUM_BITS      (SUM_BITS)
  ) u_cancel (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .estimate      (estimate),
    .estimate_owed (estimate_owed),
    .error         (error),
    .error_valid   (error_valid),
    .out_data      (out_data),
    .out_valid     (valid_out)
  );

  assign out_valid = valid_out;
  assign aligned   = valid_out;

  // ------------------------------------------------------------------------
  // LMS
  // ------------------------------------------------------------------------

  logic signed [TAP_BITS-1:0] accumulator [TAPS];

  lane_lms #(
    .WINDOWS            (WINDOWS)
  ) u_lms (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .window_symbols     (window_symbols),
    .window_valid       (window_valid),
    .lms_enable         (lms_enable_q),
    .lms_mu             (lms_mu_q),
    .tap_clear          (tap_clear_q),
    .error              (error),
    .error_valid        (error_valid),
    .clear_gate         (clear_gate),
    .accumulator        (accumulator),
    .coefficient        (coefficient),
    .coefficient_triple (coefficient_triple)
  );

  // ------------------------------------------------------------------------
  // Probe correlator
  // ------------------------------------------------------------------------

  lane_probe u_probe (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .probe_symbol (probe_symbol),
    .probe_valid  (probe_valid_q),
    .probe_dump   (probe_dump_q),
    .sample       (sample[0]),
    .sample_valid (sample_valid),
    .magnitude    (probe_magnitude),
    .ready        (probe_ready)
  );

  // ------------------------------------------------------------------------
  // Status and tap readback
  // ------------------------------------------------------------------------

  lane_status #(
    .WINDOWS          (WINDOWS)
  ) u_status (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .position         (position),
    .position_valid   (position_valid),
    .lane_active      (active),
    .overflow         (overflow),
    .underflow        (underflow),
    .marker_fault     (marker_fault),
    .tap_select       (tap_select_q),
    .accumulator      (accumulator),
    .marker_position  (marker_position),
    .marker_valid     (marker_valid),
    .lane_active_out  (lane_active),
    .buffer_overflow  (buffer_overflow),
    .buffer_underflow (buffer_underflow),
    .marker_error     (marker_error),
    .tap_value        (tap_value)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chains are stitched by the flow after synthesis.
  assign scan_out = 2'b00;

endmodule
