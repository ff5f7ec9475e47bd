// ==========================================================================
// lane_tap_tb.sv
// Saturating tap accumulate against a reference
// ==========================================================================

module lane_tap_tb;

  localparam longint MAXIMUM = (longint'(1) <<< 27) - 1;
  localparam longint MINIMUM = -(longint'(1) <<< 27);
  localparam longint LARGEST = 12 * 32768;

  logic               clk;
  logic               reset_n;
  logic               clear;
  logic signed [19:0] step;
  logic signed [27:0] accumulator;
  logic signed [11:0] coefficient;
  logic signed [13:0] coefficient_triple;

  longint expected;
  longint expected_before;
  int     errors;
  int     checks;
  int     hits_maximum;
  int     hits_minimum;
  int     zero_crossings;

  lane_tap u_tap (
    .clk                (clk),
    .reset_n            (reset_n),
    .clear              (clear),
    .step               (step),
    .accumulator        (accumulator),
    .coefficient        (coefficient),
    .coefficient_triple (coefficient_triple)
  );

  // ------------------------------------------------------------------------
  // Clock and reference
  // ------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  function automatic longint saturate(input longint value);
    if (value > MAXIMUM) begin
      return MAXIMUM;
    end
    if (value < MINIMUM) begin
      return MINIMUM;
    end
    return value;
  endfunction

  // Applies one step and checks the accumulator and the coefficients.
  task automatic apply(input longint value, input bit clear_now);
    step  <= 20'(value);
    clear <= clear_now;
    @(posedge clk);
    #0.1;
    expected_before = expected;
    if (!reset_n || clear_now) begin
      expected = 0;
    end else begin
      expected = saturate(expected + value);
    end
    if ((expected_before < 0) != (expected < 0)) begin
      zero_crossings++;
    end
    if (expected == MAXIMUM && value > 0) begin
      hits_maximum++;
    end
    if (expected == MINIMUM && value < 0) begin
      hits_minimum++;
    end
    checks++;
    if (longint'(accumulator) != expected) begin
      errors++;
      $error("accumulator %0d after %0d + %0d, expected %0d", accumulator, expected_before, value, expected);
    end
    if (longint'(coefficient) != (expected_before >>> 16)) begin
      errors++;
      $error("coefficient %0d, expected %0d", coefficient, expected_before >>> 16);
    end
    if (longint'(coefficient_triple) != 3 * (expected_before >>> 16)) begin
      errors++;
      $error("coefficient triple %0d, expected %0d", coefficient_triple, 3 * (expected_before >>> 16));
    end
  endtask

  task automatic expect_value(input longint value, input string what);
    if (expected != value) begin
      errors++;
      $error("%s: reference at %0d, expected %0d", what, expected, value);
    end
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    errors         = 0;
    checks         = 0;
    hits_maximum   = 0;
    hits_minimum   = 0;
    zero_crossings = 0;
    expected       = 0;
    reset_n        = 1'b0;
    clear          = 1'b0;
    step           = '0;
    repeat (3) @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    apply(0, 1'b0);

    // Zero crossings both ways, carry-out without overflow
    apply(-1, 1'b0);
    expect_value(-1, "minus one");
    apply(1, 1'b0);
    expect_value(0, "carry-out without overflow");
    apply(-5, 1'b0);
    apply(7, 1'b0);
    expect_value(2, "crossing upward");
    apply(-3, 1'b0);
    expect_value(-1, "crossing downward");
    apply(LARGEST, 1'b0);
    apply(-LARGEST, 1'b0);
    apply(-LARGEST, 1'b0);
    apply(LARGEST + 1, 1'b0);
    expect_value(0, "large crossing");

    // Upper limit
    while (expected < MAXIMUM) begin
      apply(LARGEST, 1'b0);
    end
    apply(1, 1'b0);
    expect_value(MAXIMUM, "upper limit plus one");
    apply(LARGEST, 1'b0);
    apply(-5, 1'b0);
    apply(10, 1'b0);
    expect_value(MAXIMUM, "upper limit overshoot");
    apply(-1, 1'b0);
    expect_value(MAXIMUM - 1, "below the upper limit");

    // Lower limit
    while (expected > MINIMUM) begin
      apply(-LARGEST, 1'b0);
    end
    apply(-1, 1'b0);
    expect_value(MINIMUM, "lower limit minus one");
    apply(-LARGEST, 1'b0);
    apply(5, 1'b0);
    apply(-10, 1'b0);
    expect_value(MINIMUM, "lower limit overshoot");
    apply(1, 1'b0);
    expect_value(MINIMUM + 1, "above the lower limit");

    // Clear
    apply(LARGEST, 1'b1);
    expect_value(0, "clear");

    // Random runs in both directions
    for (int run = 0; run < 20; run++) begin
      automatic int bias = (run % 2 == 0) ? 1 : -1;
      for (int cycle = 0; cycle < 1500; cycle++) begin
        automatic longint value = longint'($urandom_range(0, 1048575)) - 524288;
        if ($urandom_range(0, 9) != 0) begin
          value = bias * ((value < 0) ? -value : value);
        end
        apply(value, $urandom_range(0, 999) == 0);
      end
    end

    $display("lane_tap: %0d checks, %0d errors, %0d upper and %0d lower limit hits, %0d zero crossings",
             checks, errors, hits_maximum, hits_minimum, zero_crossings);
    if (errors == 0 && hits_maximum > 10 && hits_minimum > 10 && zero_crossings > 20) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
