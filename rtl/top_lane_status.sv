// ==========================================================================
// top_lane_status.sv
// Lane status capture and sticky flags
// ==========================================================================

module top_lane_status (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0][6:0]  marker_position,
  input  logic [7:0]       marker_valid,
  input  logic [7:0]       aligned,
  input  logic [7:0]       lane_active,
  input  logic [7:0]       buffer_overflow,
  input  logic [7:0]       buffer_underflow,
  input  logic [7:0]       marker_error,
  input  logic [7:0][27:0] tap_value,
  input  logic [7:0][21:0] probe_magnitude,
  input  logic [7:0]       probe_ready,
  input  logic [7:0][2:0]  flag_clear,
  output logic [7:0][6:0]  position,
  output logic [7:0]       position_valid,
  output logic [7:0]       lane_aligned,
  output logic [7:0]       lane_running,
  output logic [7:0][27:0] lane_tap_value,
  output logic [7:0][21:0] lane_probe_magnitude,
  output logic [7:0]       lane_probe_ready,
  output logic [7:0][2:0]  lane_flags
);

  // ------------------------------------------------------------------------
  // Capture at the top's side
  // ------------------------------------------------------------------------
  logic [7:0][2:0] flag_pulse;

  always_ff @(posedge clk) begin
    position             <= marker_position;
    position_valid       <= marker_valid;
    lane_aligned         <= aligned;
    lane_running         <= lane_active;
    lane_tap_value       <= tap_value;
    lane_probe_magnitude <= probe_magnitude;
    lane_probe_ready     <= probe_ready;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      flag_pulse[lane] <= {marker_error[lane], buffer_underflow[lane], buffer_overflow[lane]};
    end
  end

  // ------------------------------------------------------------------------
  // Sticky flags
  // ------------------------------------------------------------------------
  // Bits 0 to 2 are overflow, underflow and marker error, as in LANE_STATUS
  // bits 17 to 19. A new pulse wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_flags <= '0;
    end else begin
      lane_flags <= flag_pulse | (lane_flags & ~flag_clear);
    end
  end

endmodule
