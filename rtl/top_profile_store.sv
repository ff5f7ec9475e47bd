// ==========================================================================
// top_profile_store.sv
// Delay-profile SRAMs shared by probe writes and reads
// ==========================================================================

module top_profile_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         write_request,
  input  logic         write_last,
  input  logic [11:0]  write_delay,
  input  logic [127:0] write_data,
  input  logic         read_toggle,
  input  logic [10:0]  read_index,
  output logic [31:0]  read_data,
  output logic         read_done_toggle,
  output logic         sweep_done_toggle
);

  // ------------------------------------------------------------------------
  // Read request
  // ------------------------------------------------------------------------
  // read_index is the 32-bit word index of the register window. It holds
  // its value until the read is answered.
  logic [1:0] toggle_seen;
  logic       read_seen;
  logic       read_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= {toggle_seen[0], read_toggle};
    end
  end

  assign read_seen = toggle_seen[0] ^ toggle_seen[1];

  // ------------------------------------------------------------------------
  // Port arbitration
  // ------------------------------------------------------------------------
  // A probe write goes first and a read waiting in the same cycle follows
  // one cycle later, so it returns the new word.
  logic       bank0_enable;
  logic       bank1_enable;
  logic       bank_write;
  logic [7:0] bank_address;
  logic       read_issued;
  logic       last_issued;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else if (read_seen) begin
      read_pending <= 1'b1;
    end else if (!write_request) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank0_enable <= 1'b0;
      bank1_enable <= 1'b0;
      bank_write   <= 1'b0;
      read_issued  <= 1'b0;
      last_issued  <= 1'b0;
    end else if (write_request) begin
      bank0_enable <= ~write_delay[11];
      bank1_enable <= write_delay[11];
      bank_write   <= 1'b1;
      read_issued  <= 1'b0;
      last_issued  <= write_last;
    end else begin
      bank0_enable <= read_pending & ~read_index[10];
      bank1_enable <= read_pending & read_index[10];
      bank_write   <= 1'b0;
      read_issued  <= read_pending;
      last_issued  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= write_request ? write_delay[10:3] : read_index[9:2];
  end

  // ------------------------------------------------------------------------
  // Profile banks
  // ------------------------------------------------------------------------
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;

  sram_profile u_bank0 (
    .clk          (clk),
    .enable       (bank0_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  sram_profile u_bank1 (
    .clk          (clk),
    .enable       (bank1_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // ------------------------------------------------------------------------
  // Read data and completion
  // ------------------------------------------------------------------------
  logic         read_done;
  logic [127:0] read_word;

  assign read_word = read_index[10] ? bank1_data : bank0_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= read_word[32*read_index[1:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done_toggle  <= 1'b0;
      sweep_done_toggle <= 1'b0;
    end else begin
      read_done_toggle  <= read_done_toggle ^ read_done;
      sweep_done_toggle <= sweep_done_toggle ^ last_issued;
    end
  end

endmodule
