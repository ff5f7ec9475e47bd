// ==========================================================================
// lane_tap.sv
// Tap accumulator with 28-bit saturation
// ==========================================================================

module lane_tap #(
  parameter  int TAP_BITS  = alunite_pkg::TAP_BITS,
  parameter  int COEF_BITS = alunite_pkg::COEF_BITS,
  parameter  int STEP_BITS = 20
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        clear,
  input  logic signed [STEP_BITS-1:0] step,
  output logic signed [TAP_BITS-1:0]  accumulator,
  output logic signed [COEF_BITS-1:0] coefficient,
  output logic signed [COEF_BITS+1:0] coefficient_triple
);

  localparam logic signed [TAP_BITS-1:0] MAXIMUM = {1'b0, {(TAP_BITS-1){1'b1}}};
  localparam logic signed [TAP_BITS-1:0] MINIMUM = {1'b1, {(TAP_BITS-1){1'b0}}};

  logic signed [TAP_BITS-1:0]  step_wide;
  logic        [TAP_BITS-1:0]  low_sum;
  logic        [1:0]           high_sum;
  logic                        carry_in;
  logic                        carry_out;
  logic                        overflow;
  logic signed [TAP_BITS-1:0]  saturated;
  logic signed [COEF_BITS-1:0] current;

  // ------------------------------------------------------------------------
  // Saturating add
  // ------------------------------------------------------------------------

  assign step_wide = TAP_BITS'(step);

  // The sum is split at the sign bit so that overflow comes from the carries
  // into and out of it. A carry-out alone also occurs at every zero crossing.
  assign low_sum   = {1'b0, accumulator[TAP_BITS-2:0]} + {1'b0, step_wide[TAP_BITS-2:0]};
  assign carry_in  = low_sum[TAP_BITS-1];
  assign high_sum  = {1'b0, accumulator[TAP_BITS-1]} + {1'b0, step_wide[TAP_BITS-1]} + {1'b0, carry_in};
  assign carry_out = high_sum[1];
  assign overflow  = carry_in ^ carry_out;

  always_comb begin
    if (!overflow) begin
      saturated = {high_sum[0], low_sum[TAP_BITS-2:0]};
    end else if (carry_out) begin
      saturated = MINIMUM;
    end else begin
      saturated = MAXIMUM;
    end
  end

  // ------------------------------------------------------------------------
  // Accumulator
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= saturated;
    end
  end

  // ------------------------------------------------------------------------
  // Coefficient and its triple
  // ------------------------------------------------------------------------

  assign current = accumulator[TAP_BITS-1 -: COEF_BITS];

  always_ff @(posedge clk) begin
    coefficient        <= current;
    coefficient_triple <= (COEF_BITS+2)'(current) * (COEF_BITS+2)'(3);
  end

endmodule
