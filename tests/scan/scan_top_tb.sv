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

  // Every functional input changes at every core edge during the flush,
  // which must disturb no chain, since every scan flop takes its scan input
  // while scan_en is high. The shift constraints rely on it to leave these
  // inputs out of hold.
  logic [27:0] lane_data [8];
  logic [3:0]  lane_mark [8];
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        axi_awvalid;
  logic [15:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bready;
  logic        axi_arvalid;
  logic [15:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rready;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_data[lane] <= 28'($urandom);
      lane_mark[lane] <= 4'($urandom);
    end
    tx_valid    <= 1'($urandom);
    tx_data     <= $urandom;
    axi_awvalid <= 1'($urandom);
    axi_awaddr  <= 16'($urandom);
    axi_awprot  <= 3'($urandom);
    axi_wvalid  <= 1'($urandom);
    axi_wdata   <= $urandom;
    axi_wstrb   <= 4'($urandom);
    axi_bready  <= 1'($urandom);
    axi_arvalid <= 1'($urandom);
    axi_araddr  <= 16'($urandom);
    axi_arprot  <= 3'($urandom);
    axi_rready  <= 1'($urandom);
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
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .out_valid   (),
    .out_data    (),
    .axi_aclk    (),
    .axi_awvalid (axi_awvalid),
    .axi_awready (),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (),
    .axi_bready  (axi_bready),
    .axi_bresp   (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (),
    .axi_rready  (axi_rready),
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
