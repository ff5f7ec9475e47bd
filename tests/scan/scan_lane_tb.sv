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

  // Every functional input changes at random during the flush, which must
  // disturb no chain, since every scan flop takes its scan input while
  // scan_en is high. The shift constraints rely on it to leave these inputs
  // out of hold.
  logic [27:0]  lane_data;
  logic [3:0]   lane_mark;
  logic         core_rst_n;
  logic [159:0] win_data;
  logic [3:0]   win_valid;
  logic [7:0]   probe_data;
  logic         probe_valid;
  logic         probe_dump;
  logic         lms_enable;
  logic [3:0]   lms_mu;
  logic         tap_clear;
  logic [5:0]   tap_select;
  logic [6:0]   deskew_delay;
  logic         deskew_load;
  logic         deskew_drop;

  always #1.3 begin
    lane_data    = 28'($urandom);
    lane_mark    = 4'($urandom);
    core_rst_n   = 1'($urandom);
    win_data     = {$urandom, $urandom, $urandom, $urandom, $urandom};
    win_valid    = 4'($urandom);
    probe_data   = 8'($urandom);
    probe_valid  = 1'($urandom);
    probe_dump   = 1'($urandom);
    lms_enable   = 1'($urandom);
    lms_mu       = 4'($urandom);
    tap_clear    = 1'($urandom);
    tap_select   = 6'($urandom);
    deskew_delay = 7'($urandom);
    deskew_load  = 1'($urandom);
    deskew_drop  = 1'($urandom);
  end

  rc_lane u_lane (
    .lane_clk         (scan_clk),
    .lane_rst_n       (1'b1),
    .lane_data        (lane_data),
    .lane_mark        (lane_mark),
    .core_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .win_data         (win_data),
    .win_valid        (win_valid),
    .probe_data       (probe_data),
    .probe_valid      (probe_valid),
    .probe_dump       (probe_dump),
    .lms_enable       (lms_enable),
    .lms_mu           (lms_mu),
    .tap_clear        (tap_clear),
    .tap_select       (tap_select),
    .tap_value        (),
    .deskew_delay     (deskew_delay),
    .deskew_load      (deskew_load),
    .deskew_drop      (deskew_drop),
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
