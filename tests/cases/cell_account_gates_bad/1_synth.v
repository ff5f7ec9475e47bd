// ==========================================================================
// 1_synth.v
// Synthesis netlist of three clock gates, whose dumps are bad
// ==========================================================================
module rc_lane(core_clk, scan_en, d, q);
  input core_clk;
  input scan_en;
  input d;
  output q;
  wire en1;
  wire gclk1;
  wire gclk2;
  wire gclk3;
  wire w0;
  ICGx2_ASAP7_75t_L \clockgate$_1  (
    .CLK(core_clk),
    .ENA(en1),
    .SE(scan_en),
    .GCLK(gclk1)
  );
  ICGx2_ASAP7_75t_L \clockgate$_2  (
    .CLK(core_clk),
    .ENA(en1),
    .SE(scan_en),
    .GCLK(gclk2)
  );
  ICGx2_ASAP7_75t_R \u_buffer.g_word[0].u_gate.u_gate  (
    .CLK(core_clk),
    .ENA(en1),
    .SE(scan_en),
    .GCLK(gclk3)
  );
  DFFHQNx1_ASAP7_75t_L \u_fir.enable$_DFF_P_  (
    .CLK(core_clk),
    .D(d),
    .QN(en1)
  );
  DFFHQNx1_ASAP7_75t_L \u_fir.sum$_DFF_P_  (
    .CLK(gclk1),
    .D(en1),
    .QN(q)
  );
  DFFHQNx1_ASAP7_75t_L \u_buffer.word[0]$_DFF_P_  (
    .CLK(gclk3),
    .D(d),
    .QN(w0)
  );
endmodule
