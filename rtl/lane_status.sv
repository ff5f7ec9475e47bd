// ==========================================================================
// lane_status.sv
// Status launch registers and tap readback
// ==========================================================================

module lane_status #(
  parameter  int WINDOWS  = alunite_pkg::WINDOWS,
  localparam int TAPS     = 8 * WINDOWS,
  localparam int TAP_BITS = alunite_pkg::TAP_BITS
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [6:0]                 position,
  input  logic                       position_valid,
  input  logic                       lane_active,
  input  logic                       overflow,
  input  logic                       underflow,
  input  logic                       marker_fault,
  input  logic [5:0]                 tap_select,
  input  logic signed [TAP_BITS-1:0] accumulator [TAPS],
  output logic [6:0]                 marker_position,
  output logic                       marker_valid,
  output logic                       lane_active_out,
  output logic                       buffer_overflow,
  output logic                       buffer_underflow,
  output logic                       marker_error,
  output logic [TAP_BITS-1:0]        tap_value
);

  // ------------------------------------------------------------------------
  // Status registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_position  <= '0;
      marker_valid     <= 1'b0;
      lane_active_out  <= 1'b0;
      buffer_overflow  <= 1'b0;
      buffer_underflow <= 1'b0;
      marker_error     <= 1'b0;
    end else begin
      marker_position  <= position;
      marker_valid     <= position_valid;
      lane_active_out  <= lane_active;
      buffer_overflow  <= overflow;
      buffer_underflow <= underflow;
      marker_error     <= marker_fault;
    end
  end

  // ------------------------------------------------------------------------
  // Tap readback
  // ------------------------------------------------------------------------

  // Indexes at or above the tap count read zero.
  always_ff @(posedge clk) begin
    tap_value <= '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap_select == 6'(tap)) begin
        tap_value <= accumulator[tap];
      end
    end
  end

endmodule
