// ==========================================================================
// scan_lane_tb.sv
// Scan shift of the lane partition netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  // In test mode the top's clock muxes give both clock pins scan_clk.
  logic       scan_clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  rc_lane u_lane (
    .lane_clk         (scan_clk),
    .lane_rst_n       (1'b1),
    .lane_data        (28'd0),
    .lane_mark        (4'd0),
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .win_data         (160'd0),
    .win_valid        (4'd0),
    .probe_data       (8'd0),
    .probe_valid      (1'b0),
    .probe_dump       (1'b0),
    .lms_enable       (1'b0),
    .lms_mu           (4'd0),
    .tap_clear        (1'b0),
    .tap_select       (6'd0),
    .tap_value        (),
    .deskew_delay     (7'd0),
    .deskew_load      (1'b0),
    .deskew_drop      (1'b0),
    .marker_position  (),
    .marker_valid     (),
    .aligned          (),
    .lane_active      (),
    .buffer_overflow  (),
    .buffer_underflow (),
    .marker_error     (),
    .probe_magnitude  (),
    .probe_ready      (),
    .out_data         (),
    .out_valid        (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_stream #(
    .CHAINS   (2)
  ) u_stream (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
