// ==========================================================================
// lane_lms.sv
// Sign-error LMS update of the lane taps
// ==========================================================================

module lane_lms #(
  parameter  int WINDOWS   = alunite_pkg::WINDOWS,
  localparam int TAPS      = 8 * WINDOWS,
  localparam int TAP_BITS  = alunite_pkg::TAP_BITS,
  localparam int COEF_BITS = alunite_pkg::COEF_BITS,
  localparam int BUS_BITS  = alunite_pkg::WINDOW_BITS * WINDOWS,
  localparam int OUT_BITS  = alunite_pkg::OUT_BITS
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [BUS_BITS-1:0]         window_symbols,
  input  logic [WINDOWS-1:0]          window_valid,
  input  logic                        lms_enable,
  input  logic [3:0]                  lms_mu,
  input  logic                        tap_clear,
  input  logic signed [OUT_BITS-1:0]  error              [4],
  input  logic                        error_valid,
  output logic                        clear_gate,
  output logic signed [TAP_BITS-1:0]  accumulator        [TAPS],
  output logic signed [COEF_BITS-1:0] coefficient        [TAPS],
  output logic signed [COEF_BITS+1:0] coefficient_triple [TAPS]
);

  localparam int WINDOW_BITS   = alunite_pkg::WINDOW_BITS;
  localparam int SYMBOL_BITS   = alunite_pkg::SYMBOL_BITS;
  localparam int GRADIENT_BITS = 5;
  localparam int STEP_BITS     = GRADIENT_BITS + 15;

  // With word t leaving the top at edge t, its window is captured at edge
  // t-8 and held in the FIR's window stage from t-7. Its error is in the
  // cancel register at t-2 and in the two sign registers at t-1 and t, so
  // the symbols wait 7 more cycles and the controls 8. The step register
  // follows at t+1, the accumulator at t+2 and the coefficient registers at
  // t+3, which the term select of word t+10 reads. The second sign register
  // is the loop's padding.
  localparam int WORD_DELAY    = 7;
  localparam int CONTROL_DELAY = WORD_DELAY + 1;

  // Tap clear of word t zeroes the accumulators at edge t+1, which drops
  // the updates of earlier words. The coefficients read by words t to t+8
  // were loaded before that edge, so their terms are gated instead, through
  // the FIR's live flags, by the captured clear and by a hold register that
  // covers the next 8 words.
  localparam int CLEAR_SPAN = 8;

  logic [BUS_BITS-1:0]         symbol_delay [WORD_DELAY];
  logic [WINDOWS-1:0]          valid_delay  [CONTROL_DELAY];
  logic [CONTROL_DELAY-1:0]    enable_delay;
  logic [3:0]                  mu_delay     [CONTROL_DELAY];
  logic [CONTROL_DELAY-1:0]    clear_delay;
  logic                        clear_hold;

  logic [3:0]                  error_nonzero;
  logic [3:0]                  error_negative;
  logic                        error_seen;
  logic [3:0]                  sign_nonzero;
  logic [3:0]                  sign_negative;
  logic                        sign_valid;

  logic                        clear_late;
  logic [BUS_BITS-1:0]         symbol_late;
  logic [WINDOWS-1:0]          update_window;
  logic signed [STEP_BITS-1:0] step_next    [TAPS];
  logic signed [STEP_BITS-1:0] step         [TAPS];

  // ------------------------------------------------------------------------
  // Symbol and control delay
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    symbol_delay[0] <= window_symbols;
    for (int stage = 1; stage < WORD_DELAY; stage++) begin
      symbol_delay[stage] <= symbol_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    mu_delay[0] <= lms_mu;
    for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
      mu_delay[stage] <= mu_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < CONTROL_DELAY; stage++) begin
        valid_delay[stage] <= '0;
      end
      enable_delay <= '0;
      clear_delay  <= '0;
      clear_hold   <= 1'b0;
    end else begin
      valid_delay[0] <= window_valid;
      for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
      end
      enable_delay <= {enable_delay[CONTROL_DELAY-2:0], lms_enable};
      clear_delay  <= {clear_delay[CONTROL_DELAY-2:0], tap_clear};
      clear_hold   <= tap_clear | (|clear_delay[CLEAR_SPAN-2:0]);
    end
  end

  assign clear_gate  = tap_clear | clear_hold;
  assign clear_late  = clear_delay[CONTROL_DELAY-1];
  assign symbol_late = symbol_delay[WORD_DELAY-1];

  // ------------------------------------------------------------------------
  // Error signs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      error_nonzero[sample]  <= error[sample] != '0;
      error_negative[sample] <= error[sample][OUT_BITS-1];
    end
    sign_nonzero  <= error_nonzero;
    sign_negative <= error_negative;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_seen <= 1'b0;
      sign_valid <= 1'b0;
    end else begin
      error_seen <= error_valid;
      sign_valid <= error_seen;
    end
  end

  // ------------------------------------------------------------------------
  // Gradient and step
  // ------------------------------------------------------------------------

  always_comb begin
    for (int window = 0; window < WINDOWS; window++) begin
      update_window[window] = sign_valid & enable_delay[CONTROL_DELAY-1] & valid_delay[CONTROL_DELAY-1][window];
    end

    for (int tap = 0; tap < TAPS; tap++) begin
      automatic int                              window    = tap / 8;
      automatic int                              delay     = (tap / 4) % 2;
      automatic int                              tributary = tap % 4;
      automatic logic signed [GRADIENT_BITS-1:0] gradient;

      gradient = '0;
      for (int sample = 0; sample < 4; sample++) begin
        automatic int         symbol = sample + 1 - delay;
        automatic logic [1:0] code;

        code = symbol_late[window*WINDOW_BITS + symbol*SYMBOL_BITS + 2*tributary +: 2];

        if (sign_nonzero[sample]) begin
          if (code[1] ^ sign_negative[sample]) begin
            gradient = gradient + (code[0] ? GRADIENT_BITS'(1) : GRADIENT_BITS'(3));
          end else begin
            gradient = gradient - (code[0] ? GRADIENT_BITS'(1) : GRADIENT_BITS'(3));
          end
        end
      end

      if (update_window[window]) begin
        step_next[tap] = STEP_BITS'(gradient) <<< mu_delay[CONTROL_DELAY-1];
      end else begin
        step_next[tap] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
  end

  // ------------------------------------------------------------------------
  // Taps
  // ------------------------------------------------------------------------

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    lane_tap #(
      .STEP_BITS          (STEP_BITS)
    ) u_tap (
      .clk                (clk),
      .reset_n            (reset_n),
      .clear              (clear_late),
      .step               (step[tap]),
      .accumulator        (accumulator[tap]),
      .coefficient        (coefficient[tap]),
      .coefficient_triple (coefficient_triple[tap])
    );
  end

endmodule
