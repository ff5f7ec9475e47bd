// ==========================================================================
// lane_fir.sv
// Sparse FIR over the window symbols
// ==========================================================================

module lane_fir #(
  parameter  int WINDOWS   = alunite_pkg::WINDOWS,
  parameter  int STAGES    = 5,
  localparam int TAPS      = 8 * WINDOWS,
  localparam int COEF_BITS = alunite_pkg::COEF_BITS,
  localparam int TERM_BITS = COEF_BITS + 2,
  localparam int BUS_BITS  = alunite_pkg::WINDOW_BITS * WINDOWS,
  localparam int SUM_BITS  = TERM_BITS + ((TAPS > 32) ? 6 : 5)
) (
  input  logic                        clk,
  input  logic [BUS_BITS-1:0]         window_data,
  input  logic [WINDOWS-1:0]          window_valid,
  input  logic                        clear_gate,
  input  logic signed [COEF_BITS-1:0] coefficient        [TAPS],
  input  logic signed [COEF_BITS+1:0] coefficient_triple [TAPS],
  output logic [BUS_BITS-1:0]         window_symbols,
  output logic signed [SUM_BITS-1:0]  estimate           [4],
  output logic                        estimate_owed      [4]
);

  localparam int WINDOW_BITS = alunite_pkg::WINDOW_BITS;
  localparam int SYMBOL_BITS = alunite_pkg::SYMBOL_BITS;

  logic [WINDOWS-1:0]          window_live [4];
  logic signed [TERM_BITS-1:0] term        [4][TAPS];
  logic                        term_owed   [4][TAPS];

  // ------------------------------------------------------------------------
  // Window stage
  // ------------------------------------------------------------------------

  // The window valid and the tap clear gate are joined here, a cycle ahead
  // of the term select, into one live flag per sample and window. Each
  // flag drives the select of its own eight taps, so no control logic and
  // no wide fanout sit in front of the select and its two adder levels.
  always_ff @(posedge clk) begin
    window_symbols <= window_data;
    for (int sample = 0; sample < 4; sample++) begin
      window_live[sample] <= window_valid & ~{WINDOWS{clear_gate}};
    end
  end

  // ------------------------------------------------------------------------
  // Term select
  // ------------------------------------------------------------------------

  // A code selects c or 3c and its sign. A negative level takes the inverse
  // and owes the +1, which the tree adds as a carry-in.
  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        automatic int                          window    = tap / 8;
        automatic int                          delay     = (tap / 4) % 2;
        automatic int                          tributary = tap % 4;
        automatic int                          symbol    = sample + 1 - delay;
        automatic logic [1:0]                  code;
        automatic logic signed [TERM_BITS-1:0] magnitude;

        code = window_symbols[window*WINDOW_BITS + symbol*SYMBOL_BITS + 2*tributary +: 2];

        if (code[0]) begin
          magnitude = TERM_BITS'(coefficient[tap]);
        end else begin
          magnitude = coefficient_triple[tap];
        end

        if (!window_live[sample][window]) begin
          term[sample][tap]      = '0;
          term_owed[sample][tap] = 1'b0;
        end else if (code[1]) begin
          term[sample][tap]      = magnitude;
          term_owed[sample][tap] = 1'b0;
        end else begin
          term[sample][tap]      = ~magnitude;
          term_owed[sample][tap] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Adder trees
  // ------------------------------------------------------------------------

  // The window stage is the first of the FIR's stages.
  for (genvar sample = 0; sample < 4; sample++) begin : g_sample
    lane_adder_tree #(
      .TERMS     (TAPS),
      .TERM_BITS (TERM_BITS),
      .STAGES    (STAGES - 1)
    ) u_tree (
      .clk       (clk),
      .term      (term[sample]),
      .term_owed (term_owed[sample]),
      .sum       (estimate[sample]),
      .sum_owed  (estimate_owed[sample])
    );
  end

endmodule
