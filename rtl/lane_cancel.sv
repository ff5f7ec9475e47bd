// ==========================================================================
// lane_cancel.sv
// Scaled sample minus estimate, saturated, and output register
// ==========================================================================

module lane_cancel #(
  parameter  int SUM_BITS    = 19,
  localparam int SAMPLE_BITS = alunite_pkg::SAMPLE_BITS,
  localparam int OUT_BITS    = alunite_pkg::OUT_BITS
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic signed [SAMPLE_BITS-1:0] sample        [4],
  input  logic                          sample_valid,
  input  logic signed [SUM_BITS-1:0]    estimate      [4],
  input  logic                          estimate_owed [4],
  output logic signed [OUT_BITS-1:0]    error         [4],
  output logic                          error_valid,
  output logic [4*OUT_BITS-1:0]         out_data,
  output logic                          out_valid
);

  localparam int DIFFERENCE_BITS = SUM_BITS + 1;
  localparam int QUOTIENT_BITS   = DIFFERENCE_BITS - 4;

  localparam logic signed [OUT_BITS-1:0] HIGHEST = {1'b0, {(OUT_BITS-1){1'b1}}};
  localparam logic signed [OUT_BITS-1:0] LOWEST  = {1'b1, {(OUT_BITS-1){1'b0}}};

  logic signed [OUT_BITS-1:0] error_next [4];

  // ------------------------------------------------------------------------
  // Cancel
  // ------------------------------------------------------------------------

  // 64 x - est + 8 is formed as (64 x + 9 - owed) + ~sum, so the rounding
  // constant, the negation and the tree's owed bit share one adder.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      automatic logic signed [DIFFERENCE_BITS-1:0] scaled;
      automatic logic signed [QUOTIENT_BITS-1:0]   quotient;

      scaled   = {(DIFFERENCE_BITS-6)'(sample[index]), 5'b00100, ~estimate_owed[index]};
      quotient = QUOTIENT_BITS'((scaled + ~DIFFERENCE_BITS'(estimate[index])) >>> 4);

      if (quotient > QUOTIENT_BITS'(HIGHEST)) begin
        error_next[index] = HIGHEST;
      end else if (quotient < QUOTIENT_BITS'(LOWEST)) begin
        error_next[index] = LOWEST;
      end else begin
        error_next[index] = quotient[OUT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    error <= error_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= sample_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (error_valid) begin
        out_data[index*OUT_BITS +: OUT_BITS] <= error[index];
      end else begin
        out_data[index*OUT_BITS +: OUT_BITS] <= '0;
      end
    end
  end

endmodule
