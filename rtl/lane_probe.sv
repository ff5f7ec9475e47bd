// ==========================================================================
// lane_probe.sv
// Probe correlator of sample 0 over a dwell
// ==========================================================================

module lane_probe #(
  localparam int SAMPLE_BITS    = alunite_pkg::SAMPLE_BITS,
  localparam int PRODUCT_BITS   = SAMPLE_BITS + 2,
  localparam int SUM_BITS       = 21,
  localparam int MAGNITUDE_BITS = alunite_pkg::PROBE_BITS
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [7:0]                    probe_symbol,
  input  logic                          probe_valid,
  input  logic                          probe_dump,
  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic                          sample_valid,
  output logic [MAGNITUDE_BITS-1:0]     magnitude,
  output logic                          ready
);

  // With word t leaving the top at edge t, its probe values are captured at
  // edge t-8 and meet sample 0 in the sample register at t-3. The sums hold
  // word t from t-1, and its dump launches ready at t+2, 11 cycles after the
  // top launched the dump.
  localparam int WORD_DELAY = 5;

  logic [7:0]                     symbol_delay [WORD_DELAY];
  logic [WORD_DELAY-1:0]          valid_delay;
  logic [WORD_DELAY-1:0]          dump_delay;

  logic signed [PRODUCT_BITS-1:0] product [4];
  logic                           product_dump;
  logic signed [SUM_BITS-1:0]     correlation [4];
  logic                           correlation_dump;
  logic [SUM_BITS-1:0]            absolute [4];
  logic                           absolute_ready;
  logic [SUM_BITS-1:0]            pair [2];
  logic                           pair_ready;

  // ------------------------------------------------------------------------
  // Probe delay
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    symbol_delay[0] <= probe_symbol;
    for (int stage = 1; stage < WORD_DELAY; stage++) begin
      symbol_delay[stage] <= symbol_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_delay <= '0;
      dump_delay  <= '0;
    end else begin
      valid_delay <= {valid_delay[WORD_DELAY-2:0], probe_valid};
      dump_delay  <= {dump_delay[WORD_DELAY-2:0], probe_dump};
    end
  end

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int tributary = 0; tributary < 4; tributary++) begin
      automatic logic [1:0]                     code;
      automatic logic signed [PRODUCT_BITS-1:0] scaled;

      code = symbol_delay[WORD_DELAY-1][2*tributary +: 2];

      if (code[0]) begin
        scaled = PRODUCT_BITS'(sample);
      end else begin
        scaled = PRODUCT_BITS'(sample) * PRODUCT_BITS'(3);
      end

      if (!(valid_delay[WORD_DELAY-1] && sample_valid)) begin
        product[tributary] <= '0;
      end else if (code[1]) begin
        product[tributary] <= scaled;
      end else begin
        product[tributary] <= -scaled;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Correlation sums
  // ------------------------------------------------------------------------

  // The sums restart after the dump word, so the word that follows it opens
  // the next dwell.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_dump     <= 1'b0;
      correlation_dump <= 1'b0;
      for (int tributary = 0; tributary < 4; tributary++) begin
        correlation[tributary] <= '0;
      end
    end else begin
      product_dump     <= dump_delay[WORD_DELAY-1];
      correlation_dump <= product_dump;
      for (int tributary = 0; tributary < 4; tributary++) begin
        if (correlation_dump) begin
          correlation[tributary] <= SUM_BITS'(product[tributary]);
        end else begin
          correlation[tributary] <= correlation[tributary] + SUM_BITS'(product[tributary]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Magnitude
  // ------------------------------------------------------------------------

  // Every level is odd, so the four sums have the parity of the sum of the
  // samples, and each pair of absolute values adds up to an even number. The
  // lane reports half the magnitude, so each pair is halved as it is summed.
  always_ff @(posedge clk) begin
    for (int tributary = 0; tributary < 4; tributary++) begin
      if (correlation[tributary][SUM_BITS-1]) begin
        absolute[tributary] <= -correlation[tributary];
      end else begin
        absolute[tributary] <= correlation[tributary];
      end
    end
    pair[0] <= SUM_BITS'(((SUM_BITS+1)'(absolute[0]) + (SUM_BITS+1)'(absolute[1])) >> 1);
    pair[1] <= SUM_BITS'(((SUM_BITS+1)'(absolute[2]) + (SUM_BITS+1)'(absolute[3])) >> 1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      absolute_ready <= 1'b0;
      pair_ready     <= 1'b0;
      ready          <= 1'b0;
      magnitude      <= '0;
    end else begin
      absolute_ready <= correlation_dump;
      pair_ready     <= absolute_ready;
      ready          <= pair_ready;
      if (pair_ready) begin
        magnitude <= MAGNITUDE_BITS'(pair[0]) + MAGNITUDE_BITS'(pair[1]);
      end
    end
  end

endmodule
