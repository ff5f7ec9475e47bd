// ==========================================================================
// lane_adder_tree.sv
// Pipelined adder tree with carried negation bits
// ==========================================================================

module lane_adder_tree #(
  parameter  int TERMS     = 32,
  parameter  int TERM_BITS = 14,
  parameter  int STAGES    = 5,
  localparam int LEVELS    = levels_for(TERMS),
  localparam int SUM_BITS  = TERM_BITS + LEVELS
) (
  input  logic                        clk,
  input  logic signed [TERM_BITS-1:0] term      [TERMS],
  input  logic                        term_owed [TERMS],
  output logic signed [SUM_BITS-1:0]  sum,
  output logic                        sum_owed
);

  // ------------------------------------------------------------------------
  // Tree shape
  // ------------------------------------------------------------------------

  function automatic int levels_for(input int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int nodes_at(input int level);
    return (TERMS + (1 << level) - 1) >> level;
  endfunction

  // Two adder levels per register stage, the first two behind the term
  // select.
  function automatic bit registered_at(input int level);
    return (level > 0) && ((level % 2 == 0) || (level == LEVELS));
  endfunction

  function automatic int ranks_in_tree();
    int ranks;
    ranks = 0;
    for (int level = 1; level <= LEVELS; level++) begin
      if (registered_at(level)) begin
        ranks++;
      end
    end
    return ranks;
  endfunction

  localparam int PAD = STAGES - ranks_in_tree();

  // ------------------------------------------------------------------------
  // Levels
  // ------------------------------------------------------------------------

  // Each term may owe a +1 from its negation. A pair adds one of its two
  // owed bits as the carry-in and passes the other up, so the root still
  // owes one, which the cancel stage takes as its own carry-in.

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = nodes_at(level);
    localparam int BITS  = TERM_BITS + level;

    logic signed [BITS-1:0] node_sum  [NODES];
    logic                   node_owed [NODES];

    if (level == 0) begin : g_terms
      assign node_sum  = term;
      assign node_owed = term_owed;
    end else begin : g_adders
      localparam int INPUTS = nodes_at(level - 1);

      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic signed [BITS-1:0] next_sum;
        logic                   next_owed;

        if (2 * node + 1 < INPUTS) begin : g_pair
          assign next_sum  = BITS'(g_level[level-1].node_sum[2*node])
                           + BITS'(g_level[level-1].node_sum[2*node+1])
                           + BITS'(g_level[level-1].node_owed[2*node]);
          assign next_owed = g_level[level-1].node_owed[2*node+1];
        end else begin : g_single
          assign next_sum  = BITS'(g_level[level-1].node_sum[2*node]);
          assign next_owed = g_level[level-1].node_owed[2*node];
        end

        if (registered_at(level)) begin : g_register
          always_ff @(posedge clk) begin
            node_sum[node]  <= next_sum;
            node_owed[node] <= next_owed;
          end
        end else begin : g_wire
          assign node_sum[node]  = next_sum;
          assign node_owed[node] = next_owed;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Padding to a fixed latency
  // ------------------------------------------------------------------------

  if (PAD == 0) begin : g_no_pad
    assign sum      = g_level[LEVELS].node_sum[0];
    assign sum_owed = g_level[LEVELS].node_owed[0];
  end else begin : g_pad
    logic signed [SUM_BITS-1:0] pad_sum  [PAD];
    logic                       pad_owed [PAD];

    always_ff @(posedge clk) begin
      pad_sum[0]  <= g_level[LEVELS].node_sum[0];
      pad_owed[0] <= g_level[LEVELS].node_owed[0];
      for (int stage = 1; stage < PAD; stage++) begin
        pad_sum[stage]  <= pad_sum[stage-1];
        pad_owed[stage] <= pad_owed[stage-1];
      end
    end

    assign sum      = pad_sum[PAD-1];
    assign sum_owed = pad_owed[PAD-1];
  end

endmodule
