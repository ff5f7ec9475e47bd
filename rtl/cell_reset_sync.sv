// ==========================================================================
// cell_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ==========================================================================

module cell_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic              clear_n;
  logic [STAGES-1:0] stage;

  // Test mode holds the reset off so that scan shift is not disturbed.
  assign clear_n = reset_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= STAGES'({stage, 1'b1});
    end
  end

  assign reset_n_sync = stage[STAGES-1] | test_mode;

endmodule
