// ==========================================================================
// lane_deskew.sv
// Word delay and sample rotation of the lane samples
// ==========================================================================

module lane_deskew #(
  localparam int SAMPLE_BITS = alunite_pkg::SAMPLE_BITS,
  localparam int WORD_BITS   = 4 * SAMPLE_BITS
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          lane_active,
  input  logic [WORD_BITS-1:0]          word,
  input  logic [6:0]                    deskew_delay,
  input  logic                          deskew_load,
  input  logic                          deskew_drop,
  output logic signed [SAMPLE_BITS-1:0] sample [4],
  output logic                          sample_valid
);

  // Word delays 0 to 17, and one older word for the rotation.
  localparam int WORD_DELAYS = alunite_pkg::DESKEW_MAX / 4 + 1;
  localparam int LINE_WORDS  = WORD_DELAYS + 1;

  // With word t leaving the top at edge t, its load or drop is captured at
  // edge t-8 and applied at t-4, ahead of its sample register at t-3.
  localparam int CONTROL_DELAY = 3;

  logic [6:0]               delay_pending [CONTROL_DELAY];
  logic [CONTROL_DELAY-1:0] load_pending;
  logic [CONTROL_DELAY-1:0] drop_pending;
  logic [4:0]               word_delay;
  logic [1:0]               rotation;
  logic                     aligned;
  logic [WORD_BITS-1:0]     history [LINE_WORDS-1];
  logic [WORD_BITS-1:0]     line    [LINE_WORDS];
  logic [WORD_BITS-1:0]     word_newer;
  logic [WORD_BITS-1:0]     word_older;
  logic [2*WORD_BITS-1:0]   pair;

  // ------------------------------------------------------------------------
  // Control delay
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    delay_pending[0] <= deskew_delay;
    for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
      delay_pending[stage] <= delay_pending[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= '0;
      drop_pending <= '0;
    end else begin
      load_pending <= {load_pending[CONTROL_DELAY-2:0], deskew_load};
      drop_pending <= {drop_pending[CONTROL_DELAY-2:0], deskew_drop};
    end
  end

  // ------------------------------------------------------------------------
  // Delay setting and alignment
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_delay <= '0;
      rotation   <= '0;
    end else if (load_pending[CONTROL_DELAY-1]) begin
      word_delay <= delay_pending[CONTROL_DELAY-1][6:2];
      rotation   <= delay_pending[CONTROL_DELAY-1][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !lane_active) begin
      aligned <= 1'b0;
    end else if (drop_pending[CONTROL_DELAY-1]) begin
      aligned <= 1'b0;
    end else if (load_pending[CONTROL_DELAY-1]) begin
      aligned <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    history[0] <= word;
    for (int stage = 1; stage < LINE_WORDS - 1; stage++) begin
      history[stage] <= history[stage-1];
    end
  end

  always_comb begin
    line[0] = word;
    for (int stage = 1; stage < LINE_WORDS; stage++) begin
      line[stage] = history[stage-1];
    end
  end

  // ------------------------------------------------------------------------
  // Word select and rotation
  // ------------------------------------------------------------------------

  always_comb begin
    word_newer = '0;
    word_older = '0;
    for (int index = 0; index < WORD_DELAYS; index++) begin
      if (word_delay == 5'(index)) begin
        word_newer = line[index];
        word_older = line[index+1];
      end
    end
  end

  // Sample j of the delayed word is sample 4+j-rotation of the older and
  // newer word joined, newer on top.
  assign pair = {word_newer, word_older};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      sample[index] <= pair[(4 + index - int'(rotation)) * SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= aligned;
    end
  end

endmodule
