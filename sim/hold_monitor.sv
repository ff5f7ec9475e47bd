// ==========================================================================
// hold_monitor.sv
// Hold-cycle counts of the enabled register banks
// ==========================================================================

// load is 1 in a cycle where the bank takes a value, from its enable or from
// a synchronous reset that acts over the enable. A load that is neither 0
// nor 1 is counted apart, so the cycles before reset do not pass as holds.
module hold_count #(
  parameter string BANK  = "",
  parameter int    BITS  = 0,
  parameter int    WORDS = 1
) (
  input logic             clk,
  input logic [WORDS-1:0] load
);

  longint cycles;
  longint holds   [WORDS];
  longint unknown [WORDS];

  initial begin
    cycles = 0;
    for (int word = 0; word < WORDS; word++) begin
      holds[word]   = 0;
      unknown[word] = 0;
    end
  end

  always @(posedge clk) begin
    cycles++;
    for (int word = 0; word < WORDS; word++) begin
      if (load[word] === 1'b0) holds[word]++;
      else if (load[word] !== 1'b1) unknown[word]++;
    end
  end

  final begin
    for (int word = 0; word < WORDS; word++) begin
      $display("HOLD %m %s %0d %0d %0d %0d %0d", BANK, word, BITS, cycles, holds[word], unknown[word]);
    end
  end

endmodule

// ---------------------------------------------------------------- lane
bind lane_elastic_buffer hold_count #(.BANK("storage"), .BITS(32), .WORDS(8)) u_hold_storage (
  .clk  (lane_clk),
  .load (write_reset_n ? (8'd1 << write_pointer[2:0]) : 8'd0)
);

bind lane_probe hold_count #(.BANK("magnitude"), .BITS(22)) u_hold_magnitude (
  .clk  (clk),
  .load (!reset_n || pair_ready)
);

// ---------------------------------------------------------------- top
bind top_window_aligner hold_count #(.BANK("aligner_words"), .BITS(192)) u_hold_words (
  .clk  (clk),
  .load (load)
);

bind top_history_write hold_count #(.BANK("low_word_write_data"), .BITS(96)) u_hold_low (
  .clk  (clk),
  .load (odd_edge)
);

bind top_history_write hold_count #(.BANK("pair_word"), .BITS(64)) u_hold_pair (
  .clk  (clk),
  .load (!odd_edge)
);

bind top_probe_sweep hold_count #(.BANK("probe_delay_steps_left"), .BITS(21)) u_hold_steps (
  .clk  (clk),
  .load (!reset_n || go_request || (step_done && !sweep_done))
);

bind top_probe_sweep hold_count #(.BANK("step_sum"), .BITS(25)) u_hold_sum (
  .clk  (clk),
  .load (probe_dump || (collecting && lane_sum_ready))
);

bind top_probe_sweep hold_count #(.BANK("write_data"), .BITS(16), .WORDS(8)) u_hold_entries (
  .clk  (clk),
  .load (collect_end ? (8'd1 << write_delay[2:0]) : 8'd0)
);

bind top_profile_store hold_count #(.BANK("read_data"), .BITS(32)) u_hold_read (
  .clk  (clk),
  .load (read_done)
);

bind top_alignment hold_count #(.BANK("offset"), .BITS(56)) u_hold_offset (
  .clk  (clk),
  .load (start_target)
);

bind top_axi_regs hold_count #(.BANK("sweep_settings"), .BITS(27)) u_hold_sweep (
  .clk  (clk),
  .load (!reset_n || go_accept)
);

bind top_axi_regs hold_count #(.BANK("read_data"), .BITS(34)) u_hold_rdata (
  .clk  (clk),
  .load (!reset_n || (read_accept ? !is_profile(axi_araddr) : (profile_pending && profile_done)))
);

// ---------------------------------------------------------------- small banks
bind lane_elastic_buffer hold_count #(.BANK("read_pointer"), .BITS(4)) u_hold_read_pointer (
  .clk  (core_clk),
  .load (!reset_n || !lane_active || read_now)
);

bind lane_deskew hold_count #(.BANK("word_delay_rotation"), .BITS(7)) u_hold_delay (
  .clk  (clk),
  .load (!reset_n || load_pending[CONTROL_DELAY-1])
);

bind lane_marker hold_count #(.BANK("position"), .BITS(7)) u_hold_position (
  .clk  (clk),
  .load (!reset_n || (state != LOCKED && marked && !(expected && matched)))
);

bind top_window_delay hold_count #(.BANK("delay"), .BITS(12)) u_hold_delay (
  .clk  (clk),
  .load (!reset_n || count == DELAY_SWITCH)
);
