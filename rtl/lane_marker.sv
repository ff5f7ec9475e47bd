// ==========================================================================
// lane_marker.sv
// Marker search, position and marker error
// ==========================================================================

module lane_marker (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       lane_active,
  input  logic       word_valid,
  input  logic [3:0] word_mark,
  output logic [6:0] position,
  output logic       position_valid,
  output logic       marker_error
);

  // The partition's core reset is launched high by the top at edge 3 and
  // captured at edge 4, the last edge that loads the reset value, so the
  // count equals the core edge number modulo 32.
  localparam logic [4:0] COUNT_AT_RESET = 5'd4;

  // A word read at edge e leaves the top's out_data at edge e+4 with a
  // deskew delay of zero: sample register, cancel, lane output, top output.
  localparam logic [4:0] EXIT_OFFSET = 5'd4;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic [4:0] exit_word;
  logic       marked;
  logic [1:0] marked_sample;
  logic       expected;
  logic       matched;

  // ------------------------------------------------------------------------
  // Core cycle count
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= COUNT_AT_RESET;
    end else begin
      count <= count + 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Marker in the read word
  // ------------------------------------------------------------------------

  assign exit_word = count + EXIT_OFFSET;
  assign marked    = word_valid & (|word_mark);

  always_comb begin
    marked_sample = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (word_mark[index]) begin
        marked_sample = 2'(index);
      end
    end
  end

  // Markers recur every 32 words, so the expected word is the one whose
  // exit word matches the stored position.
  assign expected = word_valid & (exit_word == position[6:2]);
  assign matched  = word_mark == (4'b0001 << position[1:0]);

  // ------------------------------------------------------------------------
  // Search and lock
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n || !lane_active) begin
      state <= SEARCH;
    end else begin
      case (state)
        SEARCH: begin
          if (marked) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (expected && matched) begin
            state <= LOCKED;
          end else if (expected && !marked) begin
            state <= SEARCH;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
    end else if (state != LOCKED && marked && !(expected && matched)) begin
      position <= {exit_word, marked_sample};
    end
  end

  assign position_valid = state == LOCKED;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_error <= 1'b0;
    end else begin
      marker_error <= (state == LOCKED) && lane_active && (expected ? !matched : marked);
    end
  end

endmodule
