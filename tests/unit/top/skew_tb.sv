// ==========================================================================
// skew_tb.sv
// Marker positions and output alignment through the top's ports
// ==========================================================================

module skew_tb;

  localparam int LANES  = alunite_pkg::LANES;
  localparam int PERIOD = alunite_pkg::MARKER_PERIOD;
  localparam int MARGIN = alunite_pkg::ALIGN_MARGIN;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [27:0]      lane_data [LANES];
  logic [3:0]       lane_mark [LANES];
  logic [7:0]       out_valid;
  logic [287:0]     out_data;
  logic             axi_aclk;
  logic             axi_awvalid = 1'b0;
  logic             axi_awready;
  logic             axi_wvalid = 1'b0;
  logic             axi_wready;
  logic             axi_bvalid;
  logic [1:0]       axi_bresp;
  logic             axi_arvalid = 1'b0;
  logic             axi_arready;
  logic [15:0]      axi_araddr = '0;
  logic             axi_rvalid;
  logic [31:0]      axi_rdata;
  logic [1:0]       axi_rresp;
  logic [19:0]      scan_out;

  alunite_rc dut (
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane0_mark  (lane_mark[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane1_mark  (lane_mark[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane2_mark  (lane_mark[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .lane3_mark  (lane_mark[3]),
    .lane4_clk   (lane_clk[4]),
    .lane4_rst_n (lane_rst_n[4]),
    .lane4_data  (lane_data[4]),
    .lane4_mark  (lane_mark[4]),
    .lane5_clk   (lane_clk[5]),
    .lane5_rst_n (lane_rst_n[5]),
    .lane5_data  (lane_data[5]),
    .lane5_mark  (lane_mark[5]),
    .lane6_clk   (lane_clk[6]),
    .lane6_rst_n (lane_rst_n[6]),
    .lane6_data  (lane_data[6]),
    .lane6_mark  (lane_mark[6]),
    .lane7_clk   (lane_clk[7]),
    .lane7_rst_n (lane_rst_n[7]),
    .lane7_data  (lane_data[7]),
    .lane7_mark  (lane_mark[7]),
    .tx_valid    (1'b0),
    .tx_data     (32'd0),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .axi_aclk    (axi_aclk),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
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
  // Checks
  // ------------------------------------------------------------------------
  int    errors = 0;
  int    checks = 0;
  string step;

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    checks++;
    if (actual != expected) begin
      errors++;
      if (errors < 40) begin
        $display("%s: %s is %0d, expected %0d", step, what, actual, expected);
      end
    end
  endtask

  function automatic int wrap(input longint value);
    wrap = int'(((value % PERIOD) + PERIOD) % PERIOD);
  endfunction

  initial begin
    #400us;
    $fatal(1, "skew_tb: watchdog expired in %s", step);
  end

  // ------------------------------------------------------------------------
  // Core clock and edge numbers
  // ------------------------------------------------------------------------
  // Core edges fall at k + 0.5 ns and are numbered from the first, which is
  // edge 1. The numbers come from the time, so that they do not race with
  // the clock events. Edge r is the first edge at least 100 ps after
  // core_rst_n rises, and edge_number counts from it.
  int release_edge = 1 << 30;

  always #0.5 core_clk = ~core_clk;

  function automatic int last_edge();
    last_edge = int'($floor($realtime - 0.5 + 0.001)) + 1;
  endfunction

  function automatic int edge_number();
    edge_number = last_edge() - release_edge;
  endfunction

  // Releases core_rst_n 300 ps ahead of the next core edge; call at an edge.
  task automatic release_core();
    #0.2;
    core_rst_n   = 1'b1;
    release_edge = last_edge() + 1;
  endtask

  // ------------------------------------------------------------------------
  // Lane sources
  // ------------------------------------------------------------------------
  // The edges of lane k lie phase[k] after the core edges. The word sampled
  // at lane edge m carries samples 4m + j - skew - 4 lag, so lanes of equal
  // phase and lag see a marker at the same instant, skew samples apart.
  // A marker opens every 128 samples and the data are the sample index mod
  // 128 less 64, which the output shows as 4x with zero taps.
  real phase [LANES];
  int  skew  [LANES];
  int  lag   [LANES];

  function automatic void drive_lane(input int lane, input longint word);
    for (int j = 0; j < 4; j++) begin
      automatic int index = wrap(4 * word + j - skew[lane] - 4 * lag[lane]);
      lane_data[lane][7*j +: 7] = 7'(index - 64);
      lane_mark[lane][j]        = index == 0;
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      lane_data[lane] = '0;
      lane_mark[lane] = '0;
      forever begin
        automatic real    first = 0.5 + phase[lane];
        automatic longint count = longint'($ceil($realtime - first + 0.001));
        #(first + real'(count) - $realtime);
        lane_clk[lane] = 1'b1;
        #0.1;
        drive_lane(lane, count + 1);
        #0.4;
        lane_clk[lane] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------------
  // Word t is launched at edge t and read at the falling edge after it.
  // Once aligned, sample j of word t carries the sample whose index mod 128
  // is 4t + j - target on every lane, so each marker leaves at the target.
  bit checking = 1'b0;
  int check_target;
  int words_checked;
  int markers_seen;
  int revision;

  // Sample index 0 leaves at -256, or at -255 from revision 0x02, whose
  // output range is symmetric.
  function automatic int output_level(input int index);
    output_level = 4 * (index - 64);
    if (revision >= 2 && output_level < -255) begin
      output_level = -255;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if (out_valid !== 8'hFF) begin
        errors++;
        if (errors < 40) begin
          $display("%s: word %0d out_valid %b", step, edge_number(), out_valid);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int j = 0; j < 4; j++) begin
          automatic logic signed [8:0] value    = out_data[36*lane + 9*j +: 9];
          automatic int                expected = wrap(4 * edge_number() + j - check_target);
          checks++;
          if (int'(value) != output_level(expected)) begin
            errors++;
            if (errors < 40) begin
              $display("%s: word %0d lane %0d sample %0d is %0d, expected %0d of sample index %0d", step,
                       edge_number(), lane, j, value, output_level(expected), expected);
            end
          end
          if (int'(value) == output_level(0)) begin
            markers_seen++;
          end
        end
      end
      words_checked++;
    end
  end

  // ------------------------------------------------------------------------
  // AXI reads
  // ------------------------------------------------------------------------
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;

  always @(negedge axi_aclk) begin
    seen_arready = axi_arready;
    seen_rvalid  = axi_rvalid;
    seen_rdata   = axi_rdata;
  end

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge axi_aclk);
    #0.2;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do begin
      @(posedge axi_aclk);
    end while (!seen_arready);
    #0.2;
    axi_arvalid = 1'b0;
    do begin
      @(posedge axi_aclk);
    end while (!seen_rvalid);
    data = seen_rdata;
  endtask

  // ------------------------------------------------------------------------
  // One alignment
  // ------------------------------------------------------------------------
  // Waits for all eight lanes, reads TARGET and LANE_STATUS, checks the
  // target and delay arithmetic against the positions read, and checks 256
  // output words. Returns the positions and the target.
  int position [LANES];
  int target;

  task automatic align_and_check();
    logic [31:0] data;
    int          cycles;
    int          largest;
    int          difference;
    int          delay;

    cycles = 0;
    while (out_valid !== 8'hFF && cycles < 800) begin
      @(negedge core_clk);
      cycles++;
    end
    expect_equal("cycles to align all lanes under 800", cycles < 800, 1);

    axi_read(16'h0010, data);
    expect_equal("target valid", data[8], 1);
    target = int'(data[6:0]);
    axi_read(16'h000C, data);
    expect_equal("aligned lanes", data[7:0], 8'hFF);
    expect_equal("alignment errors", data[23:16], 8'h00);

    largest = -64;
    for (int lane = 0; lane < LANES; lane++) begin
      axi_read(16'h0100 + 16'(4 * lane), data);
      position[lane] = int'(data[6:0]);
      expect_equal($sformatf("lane %0d position valid", lane), data[7], 1);
      expect_equal($sformatf("lane %0d aligned", lane), data[15], 1);
      expect_equal($sformatf("lane %0d alignment error", lane), data[20], 0);
      expect_equal($sformatf("lane %0d sticky flags", lane), data[19:17], 0);
      difference = wrap(position[lane] - position[0] + 63) - 63;
      largest    = (difference > largest) ? difference : largest;
      delay      = wrap(target - position[lane]);
      expect_equal($sformatf("lane %0d delay", lane), data[14:8], delay);
    end
    expect_equal("target from the positions", target, wrap(position[0] + largest + MARGIN));
    $display("%s: positions %0d %0d %0d %0d %0d %0d %0d %0d, target %0d", step, position[0], position[1],
             position[2], position[3], position[4], position[5], position[6], position[7], target);

    check_target  = target;
    words_checked = 0;
    markers_seen  = 0;
    checking      = 1'b1;
    repeat (256) @(negedge core_clk);
    checking = 1'b0;
    expect_equal("markers seen in 256 words", markers_seen, 8 * 8);
  endtask

  // Positions follow the skews, within one word where the lane clock phases
  // differ (the synchronizer phase) and exactly where they are equal.
  task automatic expect_skews(input bit exact);
    for (int lane = 1; lane < LANES; lane++) begin
      automatic int offset = wrap(position[lane] - position[0] - skew[lane] + skew[0] - 4 * (lag[lane] - lag[0]) + 64) - 64;
      if (exact) begin
        expect_equal($sformatf("lane %0d position less skew, against lane 0", lane), offset, 0);
      end else begin
        expect_equal($sformatf("lane %0d position less skew within one word", lane),
                     offset == 0 || offset == 4 || offset == -4, 1);
      end
    end
  endtask

  task automatic assert_core();
    #0.3;
    core_rst_n  = 1'b0;
    repeat (20) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  int relative [LANES] = '{0, 4, 7, 9, 12, 16, 20, 30};
  int wanted   [LANES] = '{118, 122, 125, 127, 2, 6, 10, 20};
  int seed;

  initial begin
    int first_position;
    int shift;
    int words;
    int wanted_release;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 1;
    end
    void'($urandom(seed));

    // Equal lane phases, skews of the wrap case
    step = "equal lane phases";
    for (int lane = 0; lane < LANES; lane++) begin
      phase[lane] = 0.37;
      skew[lane]  = relative[lane];
      lag[lane]   = 0;
    end
    repeat (20) @(posedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      #0.13;
      lane_rst_n[lane] = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    release_core();
    align_and_check();
    expect_skews(1'b1);
    first_position = position[0];

    // Moving edge r by whole cycles moves every position by four samples,
    // and a common skew moves them by its samples. The wrap case of the
    // design review follows: positions 118 to 20, target 36.
    step  = "directed wrap case";
    shift = wrap(wanted[0] - first_position) % 4;
    words = wrap(wanted[0] - first_position - shift) / 4;
    wanted_release = release_edge - words;
    assert_core();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = relative[lane] + shift;
    end
    while (((last_edge() + 1 - wanted_release) % 32 + 32) % 32 != 0) begin
      @(posedge core_clk);
    end
    release_core();
    align_and_check();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_equal($sformatf("lane %0d position", lane), position[lane], wanted[lane]);
    end
    expect_equal("target", target, 36);

    // Equal phases, but lane 1 four words behind in its sample count, as a
    // lane clock that has slipped four whole periods: its marker comes 16
    // samples later on the pins, and its position moves with it.
    step = "lane 1 four words behind";
    assert_core();
    for (int lane = 0; lane < LANES; lane++) begin
      skew[lane] = relative[lane];
    end
    lag[1] = 4;
    release_core();
    align_and_check();
    expect_skews(1'b1);
    lag[1] = 0;

    // Random phases and skews of 0 to 32 samples over eight core resets
    for (int round = 0; round < 8; round++) begin
      step = $sformatf("random phases, round %0d", round);
      assert_core();
      for (int lane = 0; lane < LANES; lane++) begin
        phase[lane] = 0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0;
        skew[lane]  = $urandom_range(0, 32);
      end
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
      release_core();
      align_and_check();
      expect_skews(1'b0);
    end

    $display("skew_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "skew_tb failed");
    end
    $finish;
  end

endmodule
