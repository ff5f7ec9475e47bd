// ==========================================================================
// top_window_aligner.sv
// Three-word aligner and five-symbol select
// ==========================================================================

module top_window_aligner #(
  parameter  int FIRST_SYMBOL = 0,
  parameter  int SYMBOLS      = alunite_pkg::WINDOW_SYMBOLS,
  localparam int SYMBOL_BITS  = alunite_pkg::SYMBOL_BITS
) (
  input  logic                           clk,
  input  logic                           load,
  input  logic                           load_bank0,
  input  logic [63:0]                    bank0_data,
  input  logic [63:0]                    bank1_data,
  input  logic [3:0]                     offset,
  input  logic                           odd_cycle,
  output logic [SYMBOLS*SYMBOL_BITS-1:0] window_data
);

  // ------------------------------------------------------------------------
  // Aligner words
  // ------------------------------------------------------------------------
  // newest_word is the history word read one edge earlier. The three words
  // hold 24 consecutive symbols, oldest at symbol 0.
  logic [63:0]  newest_word;
  logic [63:0]  middle_word;
  logic [63:0]  oldest_word;
  logic [63:0]  read_word;
  logic [191:0] symbols;

  assign read_word = load_bank0 ? bank0_data : bank1_data;

  always_ff @(posedge clk) begin
    if (load) begin
      oldest_word <= middle_word;
      middle_word <= newest_word;
      newest_word <= read_word;
    end
  end

  assign symbols = {newest_word, middle_word, oldest_word};

  // ------------------------------------------------------------------------
  // Symbol select
  // ------------------------------------------------------------------------
  // The window starts at symbol 15 - (d mod 16) in the cycle that follows a
  // load and four symbols later in the next one. Only the symbols from
  // FIRST_SYMBOL on are kept (the probe keeps m_1 alone).
  logic [4:0]   first_symbol;
  logic [191:0] shifted;

  assign first_symbol = 5'd15 - {1'b0, offset} + {2'b00, odd_cycle, 2'b00};
  assign shifted      = symbols >> {first_symbol, 3'b000};

  always_ff @(posedge clk) begin
    window_data <= shifted[FIRST_SYMBOL*SYMBOL_BITS +: SYMBOLS*SYMBOL_BITS];
  end

endmodule
