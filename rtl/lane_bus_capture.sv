// ==========================================================================
// lane_bus_capture.sv
// Capture registers at the core-side pins
// ==========================================================================

module lane_bus_capture #(
  parameter  int WINDOWS  = alunite_pkg::WINDOWS,
  localparam int BUS_BITS = alunite_pkg::WINDOW_BITS * WINDOWS
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [BUS_BITS-1:0] win_data,
  input  logic [WINDOWS-1:0]  win_valid,
  input  logic [7:0]          probe_symbol,
  input  logic                probe_valid,
  input  logic                probe_dump,
  input  logic                lms_enable,
  input  logic [3:0]          lms_mu,
  input  logic                tap_clear,
  input  logic [5:0]          tap_select,
  input  logic [6:0]          deskew_delay,
  input  logic                deskew_load,
  input  logic                deskew_drop,
  output logic                reset_n,
  output logic [BUS_BITS-1:0] window_data,
  output logic [WINDOWS-1:0]  window_valid,
  output logic [7:0]          probe_symbol_q,
  output logic                probe_valid_q,
  output logic                probe_dump_q,
  output logic                lms_enable_q,
  output logic [3:0]          lms_mu_q,
  output logic                tap_clear_q,
  output logic [5:0]          tap_select_q,
  output logic [6:0]          deskew_delay_q,
  output logic                deskew_load_q,
  output logic                deskew_drop_q
);

  always_ff @(posedge core_clk) begin
    reset_n        <= core_rst_n;
    window_data    <= win_data;
    window_valid   <= win_valid;
    probe_symbol_q <= probe_symbol;
    probe_valid_q  <= probe_valid;
    probe_dump_q   <= probe_dump;
    lms_enable_q   <= lms_enable;
    lms_mu_q       <= lms_mu;
    tap_clear_q    <= tap_clear;
    tap_select_q   <= tap_select;
    deskew_delay_q <= deskew_delay;
    deskew_load_q  <= deskew_load;
    deskew_drop_q  <= deskew_drop;
  end

endmodule
