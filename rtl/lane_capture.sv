// ==========================================================================
// lane_capture.sv
// Lane reset and capture registers at the lane pins
// ==========================================================================

module lane_capture #(
  localparam int DATA_BITS = 4 * alunite_pkg::SAMPLE_BITS
) (
  input  logic                 lane_clk,
  input  logic                 lane_rst_n,
  input  logic                 test_mode,
  input  logic [DATA_BITS-1:0] lane_data,
  input  logic [3:0]           lane_mark,
  output logic                 lane_reset_n,
  output logic                 write_reset_n,
  output logic [DATA_BITS+3:0] word
);

  // The write side enters and leaves reset three lane cycles after the
  // synchronized reset. The core side then sees the lane go inactive before
  // the write pointer returns to zero, so that a lane reset raises no buffer
  // flag.
  localparam int WRITE_RESET_DELAY = 3;

  logic [WRITE_RESET_DELAY-1:0] reset_delay;
  logic [DATA_BITS-1:0]         data;
  logic [3:0]                   mark;

  // ------------------------------------------------------------------------
  // Lane reset
  // ------------------------------------------------------------------------

  cell_reset_sync u_reset_sync (
    .clk          (lane_clk),
    .reset_n      (lane_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (lane_reset_n)
  );

  always_ff @(posedge lane_clk) begin
    reset_delay <= {reset_delay[WRITE_RESET_DELAY-2:0], lane_reset_n};
  end

  assign write_reset_n = reset_delay[WRITE_RESET_DELAY-1];

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!write_reset_n) begin
      data <= '0;
      mark <= '0;
    end else begin
      data <= lane_data;
      mark <= lane_mark;
    end
  end

  assign word = {mark, data};

endmodule
