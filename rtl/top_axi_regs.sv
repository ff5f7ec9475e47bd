// ==========================================================================
// top_axi_regs.sv
// AXI4-Lite port and register map
// ==========================================================================

module top_axi_regs #(
  parameter int WINDOWS = alunite_pkg::WINDOWS
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [15:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [15:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     lms_enable,
  output logic [3:0]               lms_mu,
  output logic                     tap_clear_toggle,
  output logic                     realign_toggle,
  output logic                     go_toggle,
  output logic [5:0]               tap_select,
  output logic [WINDOWS-1:0][11:0] win_delay,
  output logic [WINDOWS-1:0]       win_delay_toggle,
  output logic [8:0]               sweep_start,
  output logic [8:0]               sweep_count,
  output logic [3:0]               sweep_dwell_log2,
  output logic [3:0]               sweep_shift,
  output logic [7:0][2:0]          flag_clear,
  output logic                     profile_read_toggle,
  output logic [10:0]              profile_read_index,
  input  logic [7:0][6:0]          position,
  input  logic [7:0]               position_valid,
  input  logic [7:0][6:0]          deskew_delay,
  input  logic [7:0]               lane_aligned,
  input  logic [7:0]               lane_running,
  input  logic [7:0][2:0]          lane_flags,
  input  logic [7:0]               alignment_error,
  input  logic [6:0]               target,
  input  logic                     target_valid,
  input  logic [7:0][27:0]         tap_value,
  input  logic [11:0]              probe_delay,
  input  logic                     sweep_done_toggle,
  input  logic [31:0]              profile_read_data,
  input  logic                     profile_read_done_toggle
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  // Word indices, byte address / 4
  localparam logic [13:0] INDEX_ID           = 14'h0000;
  localparam logic [13:0] INDEX_CTRL         = 14'h0001;
  localparam logic [13:0] INDEX_MU           = 14'h0002;
  localparam logic [13:0] INDEX_STATUS       = 14'h0003;
  localparam logic [13:0] INDEX_TARGET       = 14'h0004;
  localparam logic [13:0] INDEX_TAP_SELECT   = 14'h0005;
  localparam logic [13:0] INDEX_TAP_VALUE    = 14'h0006;
  localparam logic [13:0] INDEX_WIN_DELAY    = 14'h0008;
  localparam logic [13:0] INDEX_PROBE_START  = 14'h0010;
  localparam logic [13:0] INDEX_PROBE_COUNT  = 14'h0011;
  localparam logic [13:0] INDEX_PROBE_CTRL   = 14'h0012;
  localparam logic [13:0] INDEX_PROBE_STATUS = 14'h0013;
  localparam logic [13:0] INDEX_LANE_STATUS  = 14'h0040;

  localparam logic [31:0] ID_VALUE = {16'h414C, 8'(WINDOWS), 8'h01};
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  function automatic logic is_profile(input logic [15:0] address);
    is_profile = address[15:13] == 3'b010;
  endfunction

  function automatic logic is_window(input logic [13:0] index);
    is_window = (index >= INDEX_WIN_DELAY) && (index < INDEX_WIN_DELAY + 14'(WINDOWS));
  endfunction

  function automatic logic is_lane(input logic [13:0] index);
    is_lane = index[13:3] == INDEX_LANE_STATUS[13:3];
  endfunction

  function automatic logic is_mapped(input logic [15:0] address);
    logic [13:0] index;
    index     = address[15:2];
    is_mapped = (index <= INDEX_TAP_VALUE)
              | is_window(index)
              | ((index >= INDEX_PROBE_START) && (index <= INDEX_PROBE_STATUS))
              | is_lane(index)
              | is_profile(address);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
  endfunction

  // ------------------------------------------------------------------------
  // Write channel
  // ------------------------------------------------------------------------
  // Ready is registered: it rises for one cycle after both valids are seen
  // and no response is waiting, and the write completes at the next edge.
  // The handshake outputs are also gated by the synchronized reset, which
  // asserts without a clock, so that no transfer is taken in the first
  // cycle of a reset.
  logic        write_ready;
  logic        write_accept;
  logic        response_valid;
  logic [13:0] write_index;

  assign write_accept = axi_awvalid & axi_wvalid & write_ready & reset_n;
  assign write_index  = axi_awaddr[15:2];
  assign axi_awready  = write_ready & reset_n;
  assign axi_wready   = write_ready & reset_n;
  assign axi_bvalid   = response_valid & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axi_awvalid & axi_wvalid & (~response_valid | axi_bready);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      axi_bresp      <= OKAY;
    end else if (write_accept) begin
      response_valid <= 1'b1;
      axi_bresp      <= is_mapped(axi_awaddr) ? OKAY : SLVERR;
    end else if (axi_bready) begin
      response_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  logic        write_ctrl;
  logic        write_mu;
  logic        write_tap_select;
  logic        write_probe_start;
  logic        write_probe_count;
  logic        write_probe_ctrl;
  logic [31:0] ctrl_next;
  logic [31:0] mu_next;
  logic [31:0] tap_select_next;
  logic [31:0] probe_start_next;
  logic [31:0] probe_count_next;
  logic [31:0] probe_ctrl_next;
  logic [2:0]  tap_lane;
  logic [8:0]  probe_start;
  logic [8:0]  probe_count;
  logic [3:0]  dwell_log2;
  logic [3:0]  shift;

  assign write_ctrl        = write_accept & (write_index == INDEX_CTRL);
  assign write_mu          = write_accept & (write_index == INDEX_MU);
  assign write_tap_select  = write_accept & (write_index == INDEX_TAP_SELECT);
  assign write_probe_start = write_accept & (write_index == INDEX_PROBE_START);
  assign write_probe_count = write_accept & (write_index == INDEX_PROBE_COUNT);
  assign write_probe_ctrl  = write_accept & (write_index == INDEX_PROBE_CTRL);

  assign ctrl_next        = merge({31'd0, lms_enable}, axi_wdata, axi_wstrb);
  assign mu_next          = merge({28'd0, lms_mu}, axi_wdata, axi_wstrb);
  assign tap_select_next  = merge({18'd0, tap_select, 5'd0, tap_lane}, axi_wdata, axi_wstrb);
  assign probe_start_next = merge({20'd0, probe_start, 3'd0}, axi_wdata, axi_wstrb);
  assign probe_count_next = merge({23'd0, probe_count}, axi_wdata, axi_wstrb);
  assign probe_ctrl_next  = merge({12'd0, shift, 4'd0, dwell_log2, 8'd0}, axi_wdata, axi_wstrb);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lms_enable       <= 1'b0;
      tap_clear_toggle <= 1'b0;
      realign_toggle   <= 1'b0;
    end else if (write_ctrl) begin
      lms_enable       <= ctrl_next[0];
      tap_clear_toggle <= tap_clear_toggle ^ ctrl_next[1];
      realign_toggle   <= realign_toggle ^ ctrl_next[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lms_mu <= '0;
    end else if (write_mu) begin
      lms_mu <= mu_next[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_lane   <= '0;
      tap_select <= '0;
    end else if (write_tap_select) begin
      tap_lane   <= tap_select_next[2:0];
      tap_select <= tap_select_next[13:8];
    end
  end

  // ------------------------------------------------------------------------
  // Window delays
  // ------------------------------------------------------------------------
  // Every write toggles the window's outage, even one that keeps the value
  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    logic        write_window;
    logic [31:0] window_next;

    assign write_window = write_accept & (write_index == INDEX_WIN_DELAY + 14'(window));
    assign window_next  = merge({20'd0, win_delay[window]}, axi_wdata, axi_wstrb);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        win_delay[window]        <= '0;
        win_delay_toggle[window] <= 1'b0;
      end else if (write_window) begin
        win_delay[window]        <= window_next[11:0];
        win_delay_toggle[window] <= ~win_delay_toggle[window];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Probe registers and sweep
  // ------------------------------------------------------------------------
  // The sweep takes its settings at the GO, including DWELL_LOG2 and SHIFT
  // written with it, and keeps them until the next GO.
  logic       go_accept;
  logic       busy;
  logic       done;
  logic       sweep_done_seen;
  logic       sweep_done;
  logic [3:0] dwell_next;

  assign go_accept  = write_probe_ctrl & probe_ctrl_next[0] & axi_wstrb[0] & ~busy;
  assign sweep_done = sweep_done_toggle ^ sweep_done_seen;
  assign dwell_next = probe_ctrl_next[11:8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_start <= '0;
    end else if (write_probe_start) begin
      probe_start <= probe_start_next[11:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_count <= '0;
    end else if (write_probe_count) begin
      probe_count <= probe_count_next[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dwell_log2 <= '0;
      shift      <= '0;
    end else if (write_probe_ctrl) begin
      dwell_log2 <= dwell_next;
      shift      <= probe_ctrl_next[19:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go_toggle        <= 1'b0;
      sweep_start      <= '0;
      sweep_count      <= '0;
      sweep_dwell_log2 <= 4'd4;
      sweep_shift      <= '0;
    end else if (go_accept) begin
      go_toggle        <= ~go_toggle;
      sweep_start      <= probe_start;
      sweep_count      <= probe_count;
      sweep_shift      <= probe_ctrl_next[19:16];
      if (dwell_next > 4'd12) begin
        sweep_dwell_log2 <= 4'd12;
      end else if (dwell_next < 4'd4) begin
        sweep_dwell_log2 <= 4'd4;
      end else begin
        sweep_dwell_log2 <= dwell_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy            <= 1'b0;
      done            <= 1'b0;
      sweep_done_seen <= 1'b0;
    end else begin
      sweep_done_seen <= sweep_done_toggle;
      if (go_accept) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (sweep_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane flag clears
  // ------------------------------------------------------------------------
  // A clear is held for one cfg cycle, two core cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_clear <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (write_accept && is_lane(write_index) && write_index[2:0] == 3'(lane) && axi_wstrb[2]) begin
          flag_clear[lane] <= axi_wdata[19:17];
        end else begin
          flag_clear[lane] <= '0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read values
  // ------------------------------------------------------------------------
  logic [13:0]      read_index;
  logic [31:0]      read_value;
  logic [2:0]       read_lane;
  logic [27:0]      selected_tap;
  logic [31:0]      lane_status;

  assign read_index   = axi_araddr[15:2];
  assign read_lane    = read_index[2:0];
  assign selected_tap = tap_value[tap_lane];

  assign lane_status = {11'd0,
                        alignment_error[read_lane],
                        lane_flags[read_lane],
                        lane_running[read_lane],
                        lane_aligned[read_lane],
                        deskew_delay[read_lane],
                        position_valid[read_lane],
                        position[read_lane]};

  always_comb begin
    read_value = '0;
    if (read_index == INDEX_ID) begin
      read_value = ID_VALUE;
    end else if (read_index == INDEX_CTRL) begin
      read_value = {31'd0, lms_enable};
    end else if (read_index == INDEX_MU) begin
      read_value = {28'd0, lms_mu};
    end else if (read_index == INDEX_STATUS) begin
      read_value = {8'd0, alignment_error, lane_running, lane_aligned};
    end else if (read_index == INDEX_TARGET) begin
      read_value = {23'd0, target_valid, 1'b0, target};
    end else if (read_index == INDEX_TAP_SELECT) begin
      read_value = {18'd0, tap_select, 5'd0, tap_lane};
    end else if (read_index == INDEX_TAP_VALUE) begin
      read_value = {{4{selected_tap[27]}}, selected_tap};
    end else if (is_window(read_index)) begin
      read_value = {20'd0, win_delay[read_index[2:0]]};
    end else if (read_index == INDEX_PROBE_START) begin
      read_value = {20'd0, probe_start, 3'd0};
    end else if (read_index == INDEX_PROBE_COUNT) begin
      read_value = {23'd0, probe_count};
    end else if (read_index == INDEX_PROBE_CTRL) begin
      read_value = {12'd0, shift, 4'd0, dwell_log2, 8'd0};
    end else if (read_index == INDEX_PROBE_STATUS) begin
      read_value = {4'd0, probe_delay, 14'd0, done, busy};
    end else if (is_lane(read_index)) begin
      read_value = lane_status;
    end
  end

  // ------------------------------------------------------------------------
  // Read channel
  // ------------------------------------------------------------------------
  // One request at a time. A register read answers with the value at the
  // accepting edge, and a profile read waits for the core side.
  logic read_ready;
  logic read_accept;
  logic read_valid;
  logic profile_pending;
  logic profile_done_seen;
  logic profile_done;

  assign read_accept  = axi_arvalid & read_ready & reset_n;
  assign profile_done = profile_read_done_toggle ^ profile_done_seen;
  assign axi_arready  = read_ready & reset_n;
  assign axi_rvalid   = read_valid & reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ready      <= 1'b0;
      profile_pending <= 1'b0;
      read_valid      <= 1'b0;
      axi_rdata       <= '0;
      axi_rresp       <= OKAY;
    end else if (read_accept && is_profile(axi_araddr)) begin
      read_ready      <= 1'b0;
      profile_pending <= 1'b1;
    end else if (read_accept) begin
      read_ready      <= 1'b0;
      read_valid      <= 1'b1;
      axi_rdata       <= read_value;
      axi_rresp       <= is_mapped(axi_araddr) ? OKAY : SLVERR;
    end else if (profile_pending && profile_done) begin
      profile_pending <= 1'b0;
      read_valid      <= 1'b1;
      axi_rdata       <= profile_read_data;
      axi_rresp       <= OKAY;
    end else if (read_valid && axi_rready) begin
      read_ready      <= 1'b1;
      read_valid      <= 1'b0;
    end else if (!read_valid && !profile_pending) begin
      read_ready      <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      profile_done_seen   <= 1'b0;
      profile_read_toggle <= 1'b0;
      profile_read_index  <= '0;
    end else begin
      profile_done_seen <= profile_read_done_toggle;
      if (read_accept && is_profile(axi_araddr)) begin
        profile_read_toggle <= ~profile_read_toggle;
        profile_read_index  <= axi_araddr[12:2];
      end
    end
  end

endmodule
