// ==========================================================================
// reset_x_tb.sv
// Outputs of the top through a minimum-length reset from X
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ------------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------------
  // Both resets are held for their minimum length, 16 cycles of their own
  // clock. The core reset rises half a cycle ahead of a core edge.
  localparam real CORE_PERIOD  = 1.0;
  localparam real LANE_PERIOD  = 1.0;
  localparam real LANE_SKEW    = 0.117;
  localparam int  RESET_CYCLES = 16;
  localparam int  AFTER_CYCLES = 300;
  localparam int  RUN_CYCLES   = 100;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [7:0]   lane_clk   = 8'h00;
  logic [7:0]   lane_rst_n = 8'h00;
  wire  [7:0]   out_valid;
  wire  [287:0] out_data;
  wire          axi_aclk;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [19:0]  scan_out;

  alunite_rc u_top (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (28'd0),
    .lane0_mark  (4'd0),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (28'd0),
    .lane1_mark  (4'd0),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (28'd0),
    .lane2_mark  (4'd0),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (28'd0),
    .lane3_mark  (4'd0),
    .lane4_clk   (lane_clk[4]),
    .lane4_rst_n (lane_rst_n[4]),
    .lane4_data  (28'd0),
    .lane4_mark  (4'd0),
    .lane5_clk   (lane_clk[5]),
    .lane5_rst_n (lane_rst_n[5]),
    .lane5_data  (28'd0),
    .lane5_mark  (4'd0),
    .lane6_clk   (lane_clk[6]),
    .lane6_rst_n (lane_rst_n[6]),
    .lane6_data  (28'd0),
    .lane6_mark  (4'd0),
    .lane7_clk   (lane_clk[7]),
    .lane7_rst_n (lane_rst_n[7]),
    .lane7_data  (28'd0),
    .lane7_mark  (4'd0),
    .tx_valid    (1'b0),
    .tx_data     (32'd0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .axi_aclk    (axi_aclk),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    initial begin
      #(lane * LANE_SKEW);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_PERIOD / 2);
        lane_clk[lane] = 1'b0;
        #(LANE_PERIOD / 2);
      end
    end

    initial begin
      #(lane * LANE_SKEW + RESET_CYCLES * LANE_PERIOD + LANE_PERIOD / 4);
      lane_rst_n[lane] = 1'b1;
    end
  end

  // +resets=2 runs RUN_CYCLES after the first release and resets again, so
  // that the second reset starts from a running design.
  int resets = 1;
  int round  = 1;

  initial begin
    void'($value$plusargs("resets=%d", resets));
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    while (round < resets) begin
      #(RUN_CYCLES * CORE_PERIOD + CORE_PERIOD / 3);
      round++;
      core_rst_n = 1'b0;
      lane_rst_n = 8'h00;
      #(RESET_CYCLES * CORE_PERIOD + CORE_PERIOD / 2);
      core_rst_n = 1'b1;
      lane_rst_n = 8'hff;
    end
  end

  // ------------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------------
  // Every output is sampled a quarter cycle after each core edge, while
  // core_clk is high, and a quarter cycle before the next, while it is low.
  // The first core edge comes half a cycle after time 0.
  task automatic sample(input string phase);
    $display("sample %0.3f %s round=%0d core_rst_n=%b lane_rst_n=%b out_valid=%b axi_aclk=%b axi_awready=%b axi_wready=%b axi_bvalid=%b axi_bresp=%b axi_arready=%b axi_rvalid=%b axi_rresp=%b scan_out=%b axi_rdata=%b out_data=%b",
             $realtime, phase, round, core_rst_n, lane_rst_n, out_valid, axi_aclk, axi_awready, axi_wready, axi_bvalid,
             axi_bresp, axi_arready, axi_rvalid, axi_rresp, scan_out, axi_rdata, out_data);
  endtask

  initial begin
    #(CORE_PERIOD * 3 / 4);
    repeat ((resets - 1) * (RESET_CYCLES + RUN_CYCLES) + RESET_CYCLES + AFTER_CYCLES) begin
      sample("high");
      #(CORE_PERIOD / 2);
      sample("low");
      #(CORE_PERIOD / 2);
    end
    $display("samples end");
    $finish;
  end

endmodule
