// ==========================================================================
// scan_top_tb.sv
// Scan shift of the top netlist with its partitions
// ==========================================================================

`timescale 1ns/1ps

module scan_top_tb;

  // The functional clocks run at their own rate, which the clock muxes must
  // keep away from the registers while test_mode is high.
  logic        scan_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic [7:0]  lane_clk = 8'h00;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #5 scan_clk = ~scan_clk;
  always #0.5 core_clk = ~core_clk;
  always #0.5 lane_clk = ~lane_clk;

  // Lane data and marks change at every core edge during the flush, which
  // must disturb no chain, since every scan flop takes its scan input while
  // scan_en is high.
  logic [27:0] lane_data [8];
  logic [3:0]  lane_mark [8];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_data[lane] <= 28'($urandom);
      lane_mark[lane] <= 4'($urandom);
    end
  end

  alunite_rc u_top (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (1'b1),
    .lane0_data  (lane_data[0]),
    .lane0_mark  (lane_mark[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (1'b1),
    .lane1_data  (lane_data[1]),
    .lane1_mark  (lane_mark[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (1'b1),
    .lane2_data  (lane_data[2]),
    .lane2_mark  (lane_mark[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (1'b1),
    .lane3_data  (lane_data[3]),
    .lane3_mark  (lane_mark[3]),
    .lane4_clk   (lane_clk[4]),
    .lane4_rst_n (1'b1),
    .lane4_data  (lane_data[4]),
    .lane4_mark  (lane_mark[4]),
    .lane5_clk   (lane_clk[5]),
    .lane5_rst_n (1'b1),
    .lane5_data  (lane_data[5]),
    .lane5_mark  (lane_mark[5]),
    .lane6_clk   (lane_clk[6]),
    .lane6_rst_n (1'b1),
    .lane6_data  (lane_data[6]),
    .lane6_mark  (lane_mark[6]),
    .lane7_clk   (lane_clk[7]),
    .lane7_rst_n (1'b1),
    .lane7_data  (lane_data[7]),
    .lane7_mark  (lane_mark[7]),
    .tx_valid    (1'b0),
    .tx_data     (32'd0),
    .out_valid   (),
    .out_data    (),
    .axi_aclk    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (16'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (16'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_stream #(
    .CHAINS   (20)
  ) u_stream (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
