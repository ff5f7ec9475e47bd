// ==========================================================================
// alignment_tb.sv
// Alignment target and delays across the marker wrap
// ==========================================================================

module alignment_tb;

  logic            clk = 1'b0;
  logic            reset_n = 1'b0;
  logic [7:0][6:0] position = '0;
  logic [7:0]      position_valid = '0;
  logic [7:0]      lane_active = '0;
  logic            realign_request = 1'b0;
  logic [7:0][6:0] deskew_delay;
  logic [7:0]      deskew_load;
  logic            deskew_drop;
  logic [6:0]      target;
  logic            target_valid;
  logic [7:0]      alignment_error;

  always #500ps clk = ~clk;

  top_alignment u_alignment (
    .clk             (clk),
    .reset_n         (reset_n),
    .position        (position),
    .position_valid  (position_valid),
    .lane_active     (lane_active),
    .realign_request (realign_request),
    .deskew_delay    (deskew_delay),
    .deskew_load     (deskew_load),
    .deskew_drop     (deskew_drop),
    .target          (target),
    .target_valid    (target_valid),
    .alignment_error (alignment_error)
  );

  // ------------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic int wrap(input int value);
    wrap = ((value % 128) + 128) % 128;
  endfunction

  function automatic int reference_target(input logic [7:0] members);
    int reference;
    int largest;
    int difference;
    reference = -1;
    largest   = -64;
    for (int lane = 7; lane >= 0; lane--) begin
      if (members[lane]) begin
        reference = lane;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (members[lane]) begin
        difference = wrap(position[lane] - position[reference] + 63) - 63;
        if (difference > largest) begin
          largest = difference;
        end
      end
    end
    reference_target = wrap(position[reference] + largest + 16);
  endfunction

  // ------------------------------------------------------------------------
  // Load monitor
  // ------------------------------------------------------------------------
  int loads [8];
  int drops = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (deskew_load[lane]) begin
        loads[lane]++;
      end
    end
    if (deskew_drop) begin
      drops++;
    end
  end

  task automatic clear_loads();
    for (int lane = 0; lane < 8; lane++) begin
      loads[lane] = 0;
    end
  endtask

  task automatic expect_equal(input string what, input int actual, input int expected);
    checks++;
    if (actual != expected) begin
      errors++;
      $display("%0t %s: %0d, expected %0d", $time, what, actual, expected);
    end
  endtask

  // Every included lane is loaded once with (target - p) mod 128, or flagged
  task automatic expect_lanes(input logic [7:0] members, input int expected_target);
    int delay;
    for (int lane = 0; lane < 8; lane++) begin
      delay = wrap(expected_target - position[lane]);
      if (!members[lane]) begin
        expect_equal($sformatf("lane %0d loads", lane), loads[lane], 0);
      end else if (delay > 71) begin
        expect_equal($sformatf("lane %0d loads", lane), loads[lane], 0);
        expect_equal($sformatf("lane %0d error", lane), alignment_error[lane], 1);
      end else begin
        expect_equal($sformatf("lane %0d loads", lane), loads[lane], 1);
        expect_equal($sformatf("lane %0d delay", lane), deskew_delay[lane], delay);
        expect_equal($sformatf("lane %0d error", lane), alignment_error[lane], 0);
      end
    end
  endtask

  task automatic set_lane(input int lane, input int value, input bit valid, input bit active);
    position[lane]       <= 7'(value);
    position_valid[lane] <= valid;
    lane_active[lane]    <= active;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  localparam int WRAP_POSITIONS [8] = '{118, 122, 125, 127, 2, 6, 10, 20};
  localparam int WRAP_DELAYS [8]    = '{46, 42, 39, 37, 34, 30, 26, 16};

  initial begin
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    lane_active <= 8'hFF;
    repeat (4) @(posedge clk);

    // Lanes report one by one across the marker wrap, lane 3 is reset
    // while the others report, and nothing is loaded before all eight.
    for (int lane = 0; lane < 8; lane++) begin
      set_lane(lane, WRAP_POSITIONS[lane], 1'b1, 1'b1);
      if (lane == 5) begin
        set_lane(3, 0, 1'b0, 1'b0);
      end
      repeat (6) @(posedge clk);
      expect_equal("target valid before all report", target_valid, 0);
    end
    set_lane(3, WRAP_POSITIONS[3], 1'b0, 1'b1);
    repeat (6) @(posedge clk);
    expect_equal("target valid with lane 3 missing", target_valid, 0);
    expect_equal("loads with lane 3 missing", loads[0], 0);
    set_lane(3, WRAP_POSITIONS[3], 1'b1, 1'b1);
    repeat (8) @(posedge clk);

    expect_equal("target valid", target_valid, 1);
    expect_equal("target", target, 36);
    expect_equal("reference target", reference_target(8'hFF), 36);
    for (int lane = 0; lane < 8; lane++) begin
      expect_equal($sformatf("wrap delay lane %0d", lane), deskew_delay[lane], WRAP_DELAYS[lane]);
    end
    expect_lanes(8'hFF, 36);

    // Lane 3 rejoins after its own reset against the retained target
    clear_loads();
    set_lane(3, 0, 1'b0, 1'b0);
    repeat (4) @(posedge clk);
    set_lane(3, 15, 1'b0, 1'b1);
    repeat (4) @(posedge clk);
    set_lane(3, 15, 1'b1, 1'b1);
    repeat (6) @(posedge clk);
    expect_lanes(8'b0000_1000, 36);
    expect_equal("target kept", target, 36);

    // Lane 5 rejoins within range, lane 6 out of range
    clear_loads();
    set_lane(5, 0, 1'b0, 1'b0);
    set_lane(6, 0, 1'b0, 1'b0);
    repeat (4) @(posedge clk);
    set_lane(5, 100, 1'b1, 1'b1);
    set_lane(6, 80, 1'b1, 1'b1);
    repeat (6) @(posedge clk);
    expect_lanes(8'b0110_0000, 36);
    expect_equal("delay above 71 flagged", alignment_error, 8'b0100_0000);

    // REALIGN with lane 0 in reset: lane 1 becomes the reference
    clear_loads();
    drops = 0;
    set_lane(0, 0, 1'b0, 1'b0);
    repeat (2) @(posedge clk);
    realign_request <= 1'b1;
    @(posedge clk);
    realign_request <= 1'b0;
    repeat (8) @(posedge clk);
    expect_equal("drops", drops, 1);
    expect_equal("realigned target", target, reference_target(8'b1111_1110));
    expect_lanes(8'b1111_1110, reference_target(8'b1111_1110));

    // Lane 0 comes back and joins the new target
    clear_loads();
    set_lane(0, 118, 1'b1, 1'b1);
    repeat (6) @(posedge clk);
    expect_lanes(8'b0000_0001, target);

    // REALIGN waits while an active lane has no position
    clear_loads();
    set_lane(4, 0, 1'b0, 1'b1);
    realign_request <= 1'b1;
    @(posedge clk);
    realign_request <= 1'b0;
    repeat (10) @(posedge clk);
    expect_equal("target valid while lane 4 searches", target_valid, 0);
    set_lane(4, 60, 1'b1, 1'b1);
    repeat (8) @(posedge clk);
    expect_equal("target after lane 4 reports", target, reference_target(8'hFF));
    expect_lanes(8'hFF, reference_target(8'hFF));

    $display("alignment_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "alignment_tb failed");
    end
    $finish;
  end

endmodule
