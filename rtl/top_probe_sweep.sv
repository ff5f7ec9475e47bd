// ==========================================================================
// top_probe_sweep.sv
// Probe delay steps, lane sum and profile words
// ==========================================================================

module top_probe_sweep (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             go_request,
  input  logic [8:0]       sweep_start,
  input  logic [8:0]       sweep_count,
  input  logic [3:0]       sweep_dwell_log2,
  input  logic [3:0]       sweep_shift,
  input  logic [7:0]       probe_ready,
  input  logic [7:0][21:0] probe_magnitude,
  output logic [11:0]      probe_delay,
  output logic             probe_accumulating,
  output logic             probe_dump,
  output logic             write_request,
  output logic             write_last,
  output logic [11:0]      write_delay,
  output logic [127:0]     write_data
);

  // ------------------------------------------------------------------------
  // Step and dwell
  // ------------------------------------------------------------------------
  // The registers below belong to output word e+11 when set at edge e. A GO
  // completing at cfg edge w arrives for edge w+5, so step 0 starts with
  // output word w+16. A step is 32 settling words and 2^DWELL_LOG2
  // accumulating ones, the last of which carries the dump.
  logic        sweeping;
  logic [12:0] word_count;
  logic [11:0] steps_left;
  logic [12:0] dwell_last;
  logic        step_done;
  logic        sweep_done;
  logic [12:0] word_next;

  assign dwell_last = 13'd31 + (13'd1 << sweep_dwell_log2);
  assign step_done  = sweeping & (word_count == dwell_last);
  assign sweep_done = step_done & (steps_left == '0);
  assign word_next  = step_done ? '0 : word_count + 13'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping           <= 1'b0;
      word_count         <= '0;
      steps_left         <= '0;
      probe_delay        <= '0;
      probe_accumulating <= 1'b0;
      probe_dump         <= 1'b0;
    end else if (go_request) begin
      sweeping           <= 1'b1;
      word_count         <= '0;
      steps_left         <= {sweep_count, 3'b111};
      probe_delay        <= {sweep_start, 3'b000};
      probe_accumulating <= 1'b0;
      probe_dump         <= 1'b0;
    end else if (sweeping) begin
      sweeping           <= ~sweep_done;
      word_count         <= word_next;
      probe_accumulating <= ~sweep_done & (word_next >= 13'd32);
      probe_dump         <= ~sweep_done & (word_next == dwell_last);
      if (step_done && !sweep_done) begin
        steps_left       <= steps_left - 12'd1;
        probe_delay      <= probe_delay + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Collection window
  // ------------------------------------------------------------------------
  // The lanes report a dump within the window that follows it. The window
  // ends 36 edges after the dump, well before the next step can dump.
  localparam logic [5:0] COLLECT_LAST = 6'd35;

  logic        collecting;
  logic [5:0]  collect_count;
  logic        collect_end;
  logic        collect_last_step;

  assign collect_end = collecting & (collect_count == COLLECT_LAST);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collecting    <= 1'b0;
      collect_count <= '0;
    end else if (probe_dump) begin
      collecting    <= 1'b1;
      collect_count <= '0;
    end else if (collecting) begin
      collecting    <= ~collect_end;
      collect_count <= collect_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_dump) begin
      write_delay       <= probe_delay;
      collect_last_step <= steps_left == '0;
    end
  end

  // ------------------------------------------------------------------------
  // Lane sum
  // ------------------------------------------------------------------------
  // The eight halves are added in a tree with a register at each level. Each
  // half is split into a low and a high field of 11 bits, summed apart and
  // joined at the last level, so that no carry chain in a cycle is longer
  // than 14 bits. Synthesis builds plain ripple adders where it sees time,
  // which a 23-bit sum in one cycle left at the limit. step_sum takes the
  // sum 20 edges after probe_dump, well before the window closes.
  localparam int FIELD = 11;

  logic [7:0][21:0]      report;
  logic [3:0][FIELD:0]   pair_low;
  logic [3:0][FIELD:0]   pair_high;
  logic [1:0][FIELD+1:0] quad_low;
  logic [1:0][FIELD+1:0] quad_high;
  logic [FIELD+2:0]      eight_low;
  logic [FIELD+2:0]      eight_high;
  logic [24:0]           lane_sum;
  logic [4:0]            level_ready;
  logic                  lane_sum_ready;
  logic [24:0]           step_sum;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      report[lane] <= probe_ready[lane] ? probe_magnitude[lane] : 22'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_low[pair]  <= {1'b0, report[2*pair][FIELD-1:0]} + {1'b0, report[2*pair+1][FIELD-1:0]};
      pair_high[pair] <= {1'b0, report[2*pair][2*FIELD-1:FIELD]} + {1'b0, report[2*pair+1][2*FIELD-1:FIELD]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_low[quad]  <= {1'b0, pair_low[2*quad]} + {1'b0, pair_low[2*quad+1]};
      quad_high[quad] <= {1'b0, pair_high[2*quad]} + {1'b0, pair_high[2*quad+1]};
    end
    eight_low  <= {1'b0, quad_low[0]} + {1'b0, quad_low[1]};
    eight_high <= {1'b0, quad_high[0]} + {1'b0, quad_high[1]};
  end

  // The high sum is at most 8 x 2047, so adding the low sum's carries of at
  // most 7 cannot carry out of its 14 bits.
  always_ff @(posedge clk) begin
    lane_sum <= {eight_high + (FIELD+3)'(eight_low[FIELD+2:FIELD]), eight_low[FIELD-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_ready <= '0;
    end else begin
      level_ready <= {level_ready[3:0], |probe_ready};
    end
  end

  assign lane_sum_ready = level_ready[4];

  always_ff @(posedge clk) begin
    if (probe_dump) begin
      step_sum <= '0;
    end else if (collecting && lane_sum_ready) begin
      step_sum <= step_sum + lane_sum;
    end
  end

  // ------------------------------------------------------------------------
  // Profile entry and word
  // ------------------------------------------------------------------------
  // The lanes report half magnitudes, so the sum is doubled before the
  // shift: entry = min(65535, 2 sum >> SHIFT), placed at bits [16e+15:16e]
  // of the profile word, with e = delay mod 8. The word is written after
  // its eighth entry.
  logic [25:0] shifted_sum;
  logic [15:0] entry;

  assign shifted_sum = {step_sum, 1'b0} >> sweep_shift;
  assign entry       = (shifted_sum > 26'd65535) ? 16'hFFFF : shifted_sum[15:0];

  // One enable per slot, since an indexed part-select with a variable base
  // was read by the sign-off's simulation flow as a shift that lost it.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (collect_end && (write_delay[2:0] == 3'(slot))) begin
        write_data[16*slot +: 16] <= entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      write_last    <= 1'b0;
    end else begin
      write_request <= collect_end & (write_delay[2:0] == 3'd7);
      write_last    <= collect_end & collect_last_step;
    end
  end

endmodule
