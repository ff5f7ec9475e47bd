// ==========================================================================
// top_window_delay.sv
// Window delay in force and its outage after a write
// ==========================================================================

module top_window_delay (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [11:0] delay_setting,
  input  logic        write_toggle,
  output logic [11:0] delay,
  output logic        outage
);

  // The window valid register launches word t at edge t-11, two edges
  // ahead of the partition pins. The outage register loads one edge before
  // it, from a count compared one edge earlier still.
  localparam int         VALID_LEAD   = alunite_pkg::BUS_TO_OUT + 2;
  localparam int         OUTAGE_WORDS = 32;
  localparam logic [5:0] COUNT_IDLE   = 6'd63;
  localparam logic [5:0] OUTAGE_START = 6'(alunite_pkg::CONFIG_TO_OUT - VALID_LEAD - 2);
  localparam logic [5:0] DELAY_SWITCH = 6'd15;
  localparam logic [5:0] OUTAGE_END   = OUTAGE_START + 6'(OUTAGE_WORDS);

  // ------------------------------------------------------------------------
  // Write detection
  // ------------------------------------------------------------------------
  logic [1:0] toggle_seen;
  logic       write_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= {toggle_seen[0], write_toggle};
    end
  end

  assign write_seen = toggle_seen[0] ^ toggle_seen[1];

  // ------------------------------------------------------------------------
  // Outage timing
  // ------------------------------------------------------------------------
  // For a write completing at edge w, count equals e - w after edge e. The
  // window is invalid for output words w+16 to w+47, whose validity is
  // registered at edges w+5 to w+36, and the readout switches to the new
  // delay at edge w+16, in the middle of the outage.
  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= COUNT_IDLE;
    end else if (write_seen) begin
      count <= 6'd2;
    end else if (count != COUNT_IDLE) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outage <= 1'b0;
    end else if (count == OUTAGE_START) begin
      outage <= 1'b1;
    end else if (count == OUTAGE_END) begin
      outage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay <= '0;
    end else if (count == DELAY_SWITCH) begin
      delay <= delay_setting;
    end
  end

endmodule
