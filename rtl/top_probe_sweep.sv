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
  input  logic [7:0][22:0] probe_magnitude,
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
  logic [3:0][23:0] pair_sum;
  logic             pair_ready;
  logic [25:0]      lane_sum;
  logic             lane_sum_ready;
  logic [25:0]      step_sum;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= (probe_ready[2*pair]   ? {1'b0, probe_magnitude[2*pair]}   : 24'd0)
                      + (probe_ready[2*pair+1] ? {1'b0, probe_magnitude[2*pair+1]} : 24'd0);
    end
    lane_sum <= {2'b00, pair_sum[0]} + {2'b00, pair_sum[1]} + {2'b00, pair_sum[2]} + {2'b00, pair_sum[3]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_ready     <= 1'b0;
      lane_sum_ready <= 1'b0;
    end else begin
      pair_ready     <= |probe_ready;
      lane_sum_ready <= pair_ready;
    end
  end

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
  // entry = min(65535, sum >> SHIFT), placed at bits [16e+15:16e] of the
  // profile word, with e = delay mod 8. The word is written after its
  // eighth entry.
  logic [25:0] shifted_sum;
  logic [15:0] entry;

  assign shifted_sum = step_sum >> sweep_shift;
  assign entry       = (shifted_sum > 26'd65535) ? 16'hFFFF : shifted_sum[15:0];

  always_ff @(posedge clk) begin
    if (collect_end) begin
      write_data[16*write_delay[2:0] +: 16] <= entry;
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
