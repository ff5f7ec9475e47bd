// ==========================================================================
// top_config_sync.sv
// Configuration into core time, aligned to output words
// ==========================================================================

module top_config_sync (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       lms_enable_setting,
  input  logic [3:0] lms_mu_setting,
  input  logic       tap_clear_toggle,
  input  logic       realign_toggle,
  input  logic       go_toggle,
  output logic       lms_enable,
  output logic [3:0] lms_mu,
  output logic       tap_clear,
  output logic       realign_request,
  output logic       go_request
);

  // A write completing at cfg edge w reaches these outputs at core edge
  // w+5, one register ahead of the spine centre, so that the partitions
  // receive it at w+7 with output word w+16. The two broadcast registers
  // and the nine edges from the partition pins to out_data set the depth.
  localparam int BROADCAST_STAGES = 2;
  localparam int STAGES           = alunite_pkg::CONFIG_TO_OUT - alunite_pkg::BUS_TO_OUT - BROADCAST_STAGES;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  logic [STAGES-1:0][4:0] setting_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setting_line <= '0;
    end else begin
      setting_line <= {setting_line[STAGES-2:0], {lms_enable_setting, lms_mu_setting}};
    end
  end

  assign lms_enable = setting_line[STAGES-1][4];
  assign lms_mu     = setting_line[STAGES-1][3:0];

  // ------------------------------------------------------------------------
  // Write-one pulses
  // ------------------------------------------------------------------------
  // Each pulse crosses as a toggle. Requests are valid in the cycle before
  // edge w+5, for the units that register them there.
  logic [STAGES-1:0] tap_clear_line;
  logic [STAGES-1:0] realign_line;
  logic [STAGES-1:0] go_line;
  logic              tap_clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_clear_line <= '0;
      realign_line   <= '0;
      go_line        <= '0;
    end else begin
      tap_clear_line <= {tap_clear_line[STAGES-2:0], tap_clear_toggle};
      realign_line   <= {realign_line[STAGES-2:0], realign_toggle};
      go_line        <= {go_line[STAGES-2:0], go_toggle};
    end
  end

  assign tap_clear_request = tap_clear_line[STAGES-2] ^ tap_clear_line[STAGES-1];
  assign realign_request   = realign_line[STAGES-2] ^ realign_line[STAGES-1];
  assign go_request        = go_line[STAGES-2] ^ go_line[STAGES-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_clear <= 1'b0;
    end else begin
      tap_clear <= tap_clear_request;
    end
  end

endmodule
