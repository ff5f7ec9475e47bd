// ==========================================================================
// 1_synth.v
// Synthesis netlist of one register, whose databases are bad
// ==========================================================================
module rc_lane(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L \u_capture.data[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(d),
    .QN(q)
  );
endmodule
