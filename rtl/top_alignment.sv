// ==========================================================================
// top_alignment.sv
// Alignment target and deskew delays from marker positions
// ==========================================================================

module top_alignment (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0][6:0] position,
  input  logic [7:0]      position_valid,
  input  logic [7:0]      lane_active,
  input  logic            realign_request,
  output logic [7:0][6:0] deskew_delay,
  output logic [7:0]      deskew_load,
  output logic            deskew_drop,
  output logic [6:0]      target,
  output logic            target_valid,
  output logic [7:0]      alignment_error
);

  localparam logic [6:0] DIFF_BIAS   = 7'(alunite_pkg::MARKER_PERIOD / 2 - 1);
  localparam logic [6:0] TARGET_BIAS = 7'(alunite_pkg::ALIGN_MARGIN) - DIFF_BIAS;
  localparam logic [6:0] DESKEW_MAX  = 7'(alunite_pkg::DESKEW_MAX);

  // ------------------------------------------------------------------------
  // Target start condition
  // ------------------------------------------------------------------------
  // After a core reset every lane must report. After a REALIGN every active
  // lane must report, and the lowest of them is the reference.
  logic [7:0] reporting;
  logic       need_all;
  logic       all_reporting;
  logic       active_reporting;
  logic       start_target;
  logic [2:0] reference;
  logic [1:0] compute_step;

  assign reporting        = lane_active & position_valid;
  assign all_reporting    = &reporting;
  assign active_reporting = |reporting & ~|(lane_active & ~position_valid);
  assign start_target     = ~target_valid & ~|compute_step & (need_all ? all_reporting : active_reporting);

  always_comb begin
    reference = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (reporting[lane]) begin
        reference = 3'(lane);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Target pipeline
  // ------------------------------------------------------------------------
  // offset = ((p - p_ref + 63) mod 128) is the difference to the reference
  // plus 63. Lanes left out take offset 0, below the reference's own 63.
  // target = p_ref + max offset - 63 + 16, that is p_ref + max + 81.
  logic [7:0][6:0] offset;
  logic [6:0]      reference_position;
  logic [6:0]      pair_max [4];
  logic [6:0]      quad_max [2];
  logic [6:0]      offset_max;
  logic [6:0]      base_position;

  always_ff @(posedge clk) begin
    if (start_target) begin
      reference_position <= position[reference];
      for (int lane = 0; lane < 8; lane++) begin
        if (reporting[lane]) begin
          offset[lane] <= position[lane] - position[reference] + DIFF_BIAS;
        end else begin
          offset[lane] <= '0;
        end
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_max[pair] = (offset[2*pair] > offset[2*pair+1]) ? offset[2*pair] : offset[2*pair+1];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_max[quad] = (pair_max[2*quad] > pair_max[2*quad+1]) ? pair_max[2*quad] : pair_max[2*quad+1];
    end
  end

  always_ff @(posedge clk) begin
    offset_max    <= (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];
    base_position <= reference_position;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || realign_request) begin
      compute_step <= '0;
    end else begin
      compute_step <= {compute_step[0], start_target};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      need_all     <= 1'b1;
      target_valid <= 1'b0;
      target       <= '0;
    end else if (realign_request) begin
      need_all     <= 1'b0;
      target_valid <= 1'b0;
    end else if (compute_step[1]) begin
      target_valid <= 1'b1;
      target       <= base_position + offset_max + TARGET_BIAS;
    end
  end

  // ------------------------------------------------------------------------
  // Lane delays
  // ------------------------------------------------------------------------
  // A lane that reports while the target is valid gets (target - p) mod 128
  // one cycle later. Above 71 it is flagged and left unaligned, and the
  // value is kept for the status. A lane reset clears the lane's state, so
  // its next position is judged afresh.
  logic [7:0][6:0] delay_candidate;
  logic [7:0]      candidate_ready;
  logic [7:0]      assigned;
  logic [7:0]      join_now;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      delay_candidate[lane] <= target - position[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || realign_request) begin
      candidate_ready <= '0;
    end else begin
      candidate_ready <= {8{target_valid}} & reporting & ~assigned & ~alignment_error;
    end
  end

  assign join_now = candidate_ready & {8{target_valid}} & reporting & ~assigned & ~alignment_error;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!reset_n || realign_request || !lane_active[lane]) begin
        assigned[lane]        <= 1'b0;
        alignment_error[lane] <= 1'b0;
        deskew_load[lane]     <= 1'b0;
      end else if (join_now[lane] && delay_candidate[lane] > DESKEW_MAX) begin
        alignment_error[lane] <= 1'b1;
        deskew_load[lane]     <= 1'b0;
      end else if (join_now[lane]) begin
        assigned[lane]        <= 1'b1;
        deskew_load[lane]     <= 1'b1;
      end else begin
        deskew_load[lane]     <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        deskew_delay[lane] <= '0;
      end else if (join_now[lane]) begin
        deskew_delay[lane] <= delay_candidate[lane];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Drop on REALIGN
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deskew_drop <= 1'b0;
    end else begin
      deskew_drop <= realign_request;
    end
  end

endmodule
