// ==========================================================================
// top_gap_record.sv
// History start and record of transmit gap runs
// ==========================================================================

module top_gap_record (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             tx_taken,
  input  logic             tx_valid_taken,
  output logic [3:0][10:0] run_start_age,
  output logic [3:0][10:0] run_end_age,
  output logic [10:0]      history_end_age
);

  localparam int          LINE_STAGES = 18;
  localparam logic [10:0] AGE_MAX     = 11'h7FF;
  localparam logic [10:0] FREE_AGE    = 11'd1040;

  // ------------------------------------------------------------------------
  // Transmit valid delay line
  // ------------------------------------------------------------------------
  // The record runs 18 edges behind capture, so that the state after edge
  // t-32 is the one compared for output word t.
  logic [LINE_STAGES-1:0] taken_line;
  logic [LINE_STAGES-1:0] valid_line;
  logic                   edge_taken;
  logic                   edge_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_line <= '0;
    end else begin
      taken_line <= {taken_line[LINE_STAGES-2:0], tx_taken};
    end
  end

  always_ff @(posedge clk) begin
    valid_line <= {valid_line[LINE_STAGES-2:0], tx_valid_taken};
  end

  assign edge_taken = taken_line[LINE_STAGES-1];
  assign edge_valid = valid_line[LINE_STAGES-1];

  // ------------------------------------------------------------------------
  // Entry selection
  // ------------------------------------------------------------------------
  // Ages count edges back from the last recorded edge and saturate. An entry
  // is free once its run ended more than 1040 edges before the new run.
  logic [3:0] run_open;
  logic       history_open;
  logic       in_run;
  logic [3:0] entry_free;
  logic [3:0] entry_take;
  logic       run_starts;
  logic       overflow;

  function automatic logic [10:0] age_step(input logic [10:0] age);
    age_step = (age == AGE_MAX) ? AGE_MAX : age + 11'd1;
  endfunction

  for (genvar entry = 0; entry < 4; entry++) begin : g_free
    assign entry_free[entry] = ~run_open[entry] & (run_end_age[entry] >= FREE_AGE);
  end

  assign entry_take[0] = entry_free[0];
  assign entry_take[1] = entry_free[1] & ~entry_free[0];
  assign entry_take[2] = entry_free[2] & ~|entry_free[1:0];
  assign entry_take[3] = entry_free[3] & ~|entry_free[2:0];

  assign run_starts = ~edge_valid & ~in_run;
  assign overflow   = run_starts & ~|entry_free;

  // ------------------------------------------------------------------------
  // Gap runs
  // ------------------------------------------------------------------------
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!reset_n || !edge_taken || overflow) begin
        run_start_age[entry] <= AGE_MAX;
        run_end_age[entry]   <= AGE_MAX;
        run_open[entry]      <= 1'b0;
      end else if (run_starts && entry_take[entry]) begin
        run_start_age[entry] <= '0;
        run_end_age[entry]   <= '0;
        run_open[entry]      <= 1'b1;
      end else if (run_open[entry] && !edge_valid) begin
        run_start_age[entry] <= age_step(run_start_age[entry]);
      end else begin
        run_start_age[entry] <= age_step(run_start_age[entry]);
        run_end_age[entry]   <= age_step(run_end_age[entry]);
        run_open[entry]      <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // History start
  // ------------------------------------------------------------------------
  // Everything up to the history start counts as one run that began before
  // any window can reach. It ends at the edge before the first taken edge,
  // and after an overflow at the edge before the next valid one.
  always_ff @(posedge clk) begin
    if (!reset_n || !edge_taken) begin
      history_end_age <= '0;
      history_open    <= 1'b0;
    end else if (overflow) begin
      history_end_age <= '0;
      history_open    <= 1'b1;
    end else if (history_open && !edge_valid) begin
      history_end_age <= '0;
    end else begin
      history_end_age <= age_step(history_end_age);
      history_open    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !edge_taken) begin
      in_run <= 1'b0;
    end else begin
      in_run <= ~edge_valid;
    end
  end

endmodule
