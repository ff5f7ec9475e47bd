// ==========================================================================
// lane_elastic_buffer.sv
// Eight-word buffer from lane_clk into core_clk
// ==========================================================================

module lane_elastic_buffer #(
  localparam int WORD_BITS = 32
) (
  input  logic                 lane_clk,
  input  logic                 write_reset_n,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic                 core_clk,
  input  logic                 reset_n,
  input  logic                 lane_active,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 read_valid,
  output logic                 overflow,
  output logic                 underflow
);

  localparam int         DEPTH      = 8;
  localparam logic [3:0] START_FILL = 4'd2;
  localparam logic [3:0] HIGH_FILL  = 4'd5;

  logic [WORD_BITS-1:0] storage [DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           write_next;
  logic [3:0]           write_gray;

  logic [3:0]           write_gray_sync;
  logic [3:0]           write_sync;
  logic [3:0]           read_pointer;
  logic [3:0]           fill;
  logic                 reading;
  logic                 read_now;
  logic                 fill_outside;
  logic                 outside_seen;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_reset_n) begin
      storage[write_pointer[2:0]] <= write_word;
    end
  end

  // ------------------------------------------------------------------------
  // Pointer crossing
  // ------------------------------------------------------------------------

  // The Gray register feeds only this synchronizer. The synchronizer has no
  // reset, because it must keep running through a core reset so that the
  // read pointer restarts from it.
  cell_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_pointer_sync (
    .clk         (core_clk),
    .reset_n     (1'b1),
    .d           (write_gray),
    .q           (write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  // Reading starts at a synchronized fill of 2 and then never stalls. After
  // a core reset or while the lane is held, the read pointer follows the
  // synchronized write pointer.
  assign fill     = write_sync - read_pointer;
  assign read_now = reading || (!fill[3] && fill >= START_FILL);

  always_ff @(posedge core_clk) begin
    if (!reset_n || !lane_active) begin
      read_pointer <= write_sync;
      reading      <= 1'b0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 4'd1;
      reading      <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_word <= storage[read_pointer[2:0]];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lane_active && read_now;
    end
  end

  // ------------------------------------------------------------------------
  // Fill monitor
  // ------------------------------------------------------------------------

  // The fill is taken as a signed 4-bit value, so leaving 0 to 5 upward
  // gives 6 and downward gives -1.
  assign fill_outside = lane_active && reading && (fill[3] || fill > HIGH_FILL);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      outside_seen <= 1'b0;
      overflow     <= 1'b0;
      underflow    <= 1'b0;
    end else begin
      outside_seen <= fill_outside;
      overflow     <= fill_outside && !outside_seen && !fill[3];
      underflow    <= fill_outside && !outside_seen && fill[3];
    end
  end

endmodule
