// ==========================================================================
// top_broadcast.sv
// Window bus and lane controls through the spine
// ==========================================================================

module top_broadcast #(
  parameter int WINDOWS = alunite_pkg::WINDOWS
) (
  input  logic                            clk,
  input  logic [WINDOWS-1:0][39:0]        window_data,
  input  logic [WINDOWS-1:0]              window_valid,
  input  logic [7:0]                      probe_data,
  input  logic                            probe_valid,
  input  logic                            probe_dump,
  input  logic                            lms_enable,
  input  logic [3:0]                      lms_mu,
  input  logic                            tap_clear,
  input  logic [5:0]                      tap_select,
  input  logic [7:0][6:0]                 deskew_delay,
  input  logic [7:0]                      deskew_load,
  input  logic                            deskew_drop,
  output logic [7:0][WINDOWS-1:0][39:0]   lane_window_data,
  output logic [7:0][WINDOWS-1:0]         lane_window_valid,
  output logic [7:0][7:0]                 lane_probe_data,
  output logic [7:0]                      lane_probe_valid,
  output logic [7:0]                      lane_probe_dump,
  output logic [7:0]                      lane_lms_enable,
  output logic [7:0][3:0]                 lane_lms_mu,
  output logic [7:0]                      lane_tap_clear,
  output logic [7:0][5:0]                 lane_tap_select,
  output logic [7:0][6:0]                 lane_deskew_delay,
  output logic [7:0]                      lane_deskew_load,
  output logic [7:0]                      lane_deskew_drop
);

  // ------------------------------------------------------------------------
  // Spine centre stage
  // ------------------------------------------------------------------------
  logic [WINDOWS-1:0][39:0] centre_window_data;
  logic [WINDOWS-1:0]       centre_window_valid;
  logic [7:0]               centre_probe_data;
  logic                     centre_probe_valid;
  logic                     centre_probe_dump;
  logic                     centre_lms_enable;
  logic [3:0]               centre_lms_mu;
  logic                     centre_tap_clear;
  logic [5:0]               centre_tap_select;
  logic [7:0][6:0]          centre_deskew_delay;
  logic [7:0]               centre_deskew_load;
  logic                     centre_deskew_drop;

  always_ff @(posedge clk) begin
    centre_window_data  <= window_data;
    centre_window_valid <= window_valid;
    centre_probe_data   <= probe_data;
    centre_probe_valid  <= probe_valid;
    centre_probe_dump   <= probe_dump;
    centre_lms_enable   <= lms_enable;
    centre_lms_mu       <= lms_mu;
    centre_tap_clear    <= tap_clear;
    centre_tap_select   <= tap_select;
    centre_deskew_delay <= deskew_delay;
    centre_deskew_load  <= deskew_load;
    centre_deskew_drop  <= deskew_drop;
  end

  // ------------------------------------------------------------------------
  // Half-spine stage
  // ------------------------------------------------------------------------
  // Half 0 is the north half (u_lane0, u_lane1, u_lane4, u_lane5) and half 1
  // the south half (u_lane2, u_lane3, u_lane6, u_lane7). The two copies are
  // equal by design and must both be kept.
  logic [1:0][WINDOWS-1:0][39:0] half_window_data;
  logic [1:0][WINDOWS-1:0]       half_window_valid;
  logic [1:0][7:0]               half_probe_data;
  logic [1:0]                    half_probe_valid;
  logic [1:0]                    half_probe_dump;
  logic [1:0]                    half_lms_enable;
  logic [1:0][3:0]               half_lms_mu;
  logic [1:0]                    half_tap_clear;
  logic [1:0][5:0]               half_tap_select;
  logic [1:0]                    half_deskew_drop;

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      half_window_data[half]  <= centre_window_data;
      half_window_valid[half] <= centre_window_valid;
      half_probe_data[half]   <= centre_probe_data;
      half_probe_valid[half]  <= centre_probe_valid;
      half_probe_dump[half]   <= centre_probe_dump;
      half_lms_enable[half]   <= centre_lms_enable;
      half_lms_mu[half]       <= centre_lms_mu;
      half_tap_clear[half]    <= centre_tap_clear;
      half_tap_select[half]   <= centre_tap_select;
      half_deskew_drop[half]  <= centre_deskew_drop;
    end
  end

  always_ff @(posedge clk) begin
    lane_deskew_delay <= centre_deskew_delay;
    lane_deskew_load  <= centre_deskew_load;
  end

  // ------------------------------------------------------------------------
  // Lane fan-out
  // ------------------------------------------------------------------------
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int HALF = (lane / 2) % 2;

    assign lane_window_data[lane]  = half_window_data[HALF];
    assign lane_window_valid[lane] = half_window_valid[HALF];
    assign lane_probe_data[lane]   = half_probe_data[HALF];
    assign lane_probe_valid[lane]  = half_probe_valid[HALF];
    assign lane_probe_dump[lane]   = half_probe_dump[HALF];
    assign lane_lms_enable[lane]   = half_lms_enable[HALF];
    assign lane_lms_mu[lane]       = half_lms_mu[HALF];
    assign lane_tap_clear[lane]    = half_tap_clear[HALF];
    assign lane_tap_select[lane]   = half_tap_select[HALF];
    assign lane_deskew_drop[lane]  = half_deskew_drop[HALF];
  end

endmodule
