// ==========================================================================
// scan_stream.sv
// Scan input stream from a file, scan output stream to a file
// ==========================================================================

module scan_stream #(
  parameter int CHAINS = 2
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  string             stimulus_name;
  string             response_name;
  int                stimulus;
  int                response;
  int                cycle;
  logic [CHAINS-1:0] value;

  // Cycle t drives scan_in for the rising edge t and first records scan_out
  // as it stands after edges 0 to t-1. Cycle 0 drives before the first
  // rising edge, so no edge takes an undefined scan_in.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "scan_stream: no +stimulus file");
    end
    if (!$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "scan_stream: no +response file");
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan_stream: cannot open the stimulus or the response file");
    end

    cycle = 0;
    while ($fscanf(stimulus, "%b\n", value) == 1) begin
      if (cycle > 0) begin
        @(negedge scan_clk);
      end
      $fdisplay(response, "%0d %b", cycle, scan_out);
      scan_in = value;
      cycle++;
    end
    @(negedge scan_clk);
    $fdisplay(response, "%0d %b", cycle, scan_out);
    $fdisplay(response, "end %0d", cycle);
    $fclose(stimulus);
    $fclose(response);
    $finish;
  end

endmodule
