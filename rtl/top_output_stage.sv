// ==========================================================================
// top_output_stage.sv
// Canceled output register at the east edge
// ==========================================================================

module top_output_stage (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0][35:0] lane_data,
  input  logic [7:0]       lane_valid,
  output logic [287:0]     out_data,
  output logic [7:0]       out_valid
);

  logic [7:0] valid_next;

  assign valid_next = reset_n ? lane_valid : 8'h00;

  always_ff @(posedge clk) begin
    out_valid <= valid_next;
    for (int lane = 0; lane < 8; lane++) begin
      out_data[36*lane +: 36] <= valid_next[lane] ? lane_data[lane] : 36'd0;
    end
  end

endmodule
