// ==========================================================================
// top_history_write.sv
// Transmit capture, history words and slot counters
// ==========================================================================

module top_history_write (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  output logic        tx_taken,
  output logic        tx_valid_taken,
  output logic [1:0]  slot_phase,
  output logic [7:0]  write_address,
  output logic [7:0]  read_base,
  output logic [63:0] write_data
);

  // ------------------------------------------------------------------------
  // Edge count
  // ------------------------------------------------------------------------
  // cycle holds the number of the last core edge, modulo 1024. The last
  // edge in reset is edge 2, so the count restarts there.
  logic [9:0] cycle;
  logic [9:0] cycle_next;
  logic [9:0] write_offset;
  logic [9:0] read_offset;

  assign cycle_next   = reset_n ? cycle + 10'd1 : 10'd2;
  assign write_offset = cycle_next - 10'd3;
  assign read_offset  = cycle_next - 10'd17;

  // History word u is written at edge 2u+5 and read at edge 2u+19+4*(d/16).
  // The addresses below are for the access two edges after cycle.
  always_ff @(posedge clk) begin
    cycle         <= cycle_next;
    write_address <= write_offset[9:2];
    read_base     <= read_offset[9:2];
  end

  assign slot_phase = cycle[1:0];

  // ------------------------------------------------------------------------
  // Transmit capture
  // ------------------------------------------------------------------------
  logic [31:0] tx_word;

  always_ff @(posedge clk) begin
    tx_word        <= tx_data;
    tx_taken       <= reset_n;
    tx_valid_taken <= reset_n & tx_valid;
  end

  // ------------------------------------------------------------------------
  // History word assembly
  // ------------------------------------------------------------------------
  // Words taken at edges 2u and 2u+1 form history word u. The low half is
  // held at edge 2u+1, the pair at 2u+2 and the write word at 2u+3.
  logic        odd_edge;
  logic [31:0] low_word;
  logic [63:0] pair_word;

  assign odd_edge = ~cycle[0];

  always_ff @(posedge clk) begin
    if (odd_edge) begin
      low_word   <= tx_word;
      write_data <= pair_word;
    end else begin
      pair_word  <= {tx_word, low_word};
    end
  end

endmodule
