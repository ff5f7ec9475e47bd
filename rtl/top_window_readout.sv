// ==========================================================================
// top_window_readout.sv
// One history copy with its slot schedule and window
// ==========================================================================

module top_window_readout #(
  parameter  int FIRST_SYMBOL = 0,
  parameter  int SYMBOLS      = alunite_pkg::WINDOW_SYMBOLS,
  localparam int SYMBOL_BITS  = alunite_pkg::SYMBOL_BITS
) (
  input  logic                           clk,
  input  logic [11:0]                    delay,
  input  logic                           outage,
  input  logic [1:0]                     slot_phase,
  input  logic [7:0]                     write_address,
  input  logic [7:0]                     read_base,
  input  logic [63:0]                    write_data,
  input  logic [3:0][10:0]               run_start_age,
  input  logic [3:0][10:0]               run_end_age,
  input  logic [10:0]                    history_end_age,
  output logic [SYMBOLS*SYMBOL_BITS-1:0] window_data,
  output logic                           window_valid
);

  localparam logic [11:0] DELAY_MAX = 12'(alunite_pkg::DELAY_MAX);

  // ------------------------------------------------------------------------
  // Slot schedule
  // ------------------------------------------------------------------------
  // Accesses fall on odd edges. At an edge 1 mod 4 bank 0 is written and
  // bank 1 read, at an edge 3 mod 4 the reverse. The registers below are
  // set two edges ahead, from the slot phase of the current cycle.
  logic       access_cycle;
  logic       bank0_writes;
  logic [7:0] read_address;
  logic       bank0_enable;
  logic       bank0_write;
  logic [7:0] bank0_address;
  logic       bank1_enable;
  logic       bank1_write;
  logic [7:0] bank1_address;

  assign access_cycle = slot_phase[0];
  assign bank0_writes = slot_phase[1];
  assign read_address = read_base - delay[11:4];

  always_ff @(posedge clk) begin
    bank0_enable  <= access_cycle;
    bank0_write   <= access_cycle & bank0_writes;
    bank0_address <= bank0_writes ? write_address : read_address;
    bank1_enable  <= access_cycle;
    bank1_write   <= access_cycle & ~bank0_writes;
    bank1_address <= bank0_writes ? read_address : write_address;
  end

  // ------------------------------------------------------------------------
  // History banks
  // ------------------------------------------------------------------------
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  sram_history u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  sram_history u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // ------------------------------------------------------------------------
  // Aligner
  // ------------------------------------------------------------------------
  // A bank read at edge e is loaded at e+1: bank 0 when the current cycle
  // is 3 mod 4, bank 1 when it is 1 mod 4.
  top_window_aligner #(
    .FIRST_SYMBOL (FIRST_SYMBOL),
    .SYMBOLS      (SYMBOLS)
  ) u_aligner (
    .clk         (clk),
    .load        (slot_phase[0]),
    .load_bank0  (slot_phase[1]),
    .bank0_data  (bank0_data),
    .bank1_data  (bank1_data),
    .offset      (delay[3:0]),
    .odd_cycle   (slot_phase[0]),
    .window_data (window_data)
  );

  // ------------------------------------------------------------------------
  // Window validity
  // ------------------------------------------------------------------------
  // The window touches the edges q and q+1 back from the last recorded edge,
  // with q = d/4. It is invalid when either lies in a recorded run.
  logic [10:0] oldest_age;
  logic [10:0] newest_age;
  logic [3:0]  run_hit;
  logic        history_hit;
  logic        gaps_clear;

  assign newest_age = {1'b0, delay[11:2]};
  assign oldest_age = newest_age + 11'd1;

  for (genvar entry = 0; entry < 4; entry++) begin : g_run_hit
    assign run_hit[entry] = (run_end_age[entry] <= oldest_age) & (run_start_age[entry] >= newest_age);
  end

  assign history_hit = history_end_age <= oldest_age;

  always_ff @(posedge clk) begin
    gaps_clear <= ~history_hit & ~|run_hit;
  end

  always_ff @(posedge clk) begin
    window_valid <= gaps_clear & (delay <= DELAY_MAX) & ~outage;
  end

endmodule
