// ==========================================================================
// base.v
// MU register stage with two spare groups
// ==========================================================================

module mu_stage (clk, lms_mu, mu);
  input        clk;
  input  [3:0] lms_mu;
  output [3:0] mu;

  wire [3:0] mu_q_n;
  wire [3:0] mu_q;
  wire [3:0] delay_n;
  wire       spare_0_low;
  wire       spare_1_low;

  // Input register
  DFFHQNx1_ASAP7_75t_L mu_q_reg_0 (.CLK(clk), .D(lms_mu[0]), .QN(mu_q_n[0]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_1 (.CLK(clk), .D(lms_mu[1]), .QN(mu_q_n[1]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_2 (.CLK(clk), .D(lms_mu[2]), .QN(mu_q_n[2]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_3 (.CLK(clk), .D(lms_mu[3]), .QN(mu_q_n[3]));
  INVx2_ASAP7_75t_L mu_q_inv_0 (.A(mu_q_n[0]), .Y(mu_q[0]));
  INVx2_ASAP7_75t_L mu_q_inv_1 (.A(mu_q_n[1]), .Y(mu_q[1]));
  INVx2_ASAP7_75t_L mu_q_inv_2 (.A(mu_q_n[2]), .Y(mu_q[2]));
  INVx2_ASAP7_75t_L mu_q_inv_3 (.A(mu_q_n[3]), .Y(mu_q[3]));

  // First delay stage
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_0 (.CLK(clk), .D(mu_q[0]), .QN(delay_n[0]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_1 (.CLK(clk), .D(mu_q[1]), .QN(delay_n[1]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_2 (.CLK(clk), .D(mu_q[2]), .QN(delay_n[2]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_3 (.CLK(clk), .D(mu_q[3]), .QN(delay_n[3]));
  INVx2_ASAP7_75t_L mu_inv_0 (.A(delay_n[0]), .Y(mu[0]));
  INVx2_ASAP7_75t_L mu_inv_1 (.A(delay_n[1]), .Y(mu[1]));
  INVx2_ASAP7_75t_L mu_inv_2 (.A(delay_n[2]), .Y(mu[2]));
  INVx2_ASAP7_75t_L mu_inv_3 (.A(delay_n[3]), .Y(mu[3]));

  // Spare groups
  INVx2_ASAP7_75t_L spare_0_0 (.A(spare_0_low));
  INVx2_ASAP7_75t_L spare_0_1 (.A(spare_0_low));
  BUFx2_ASAP7_75t_L spare_0_2 (.A(spare_0_low));
  NAND2x1_ASAP7_75t_L spare_0_3 (.A(spare_0_low), .B(spare_0_low));
  NOR2x1_ASAP7_75t_L spare_0_4 (.A(spare_0_low), .B(spare_0_low));
  AND2x2_ASAP7_75t_L spare_0_5 (.A(spare_0_low), .B(spare_0_low));
  OR2x2_ASAP7_75t_L spare_0_6 (.A(spare_0_low), .B(spare_0_low));
  AOI21x1_ASAP7_75t_L spare_0_7 (.A1(spare_0_low), .A2(spare_0_low), .B(spare_0_low));
  OAI21x1_ASAP7_75t_L spare_0_8 (.A1(spare_0_low), .A2(spare_0_low), .B(spare_0_low));
  AO22x1_ASAP7_75t_L spare_0_9 (.A1(spare_0_low), .A2(spare_0_low), .B1(spare_0_low), .B2(spare_0_low));
  XOR2x1_ASAP7_75t_L spare_0_10 (.A(spare_0_low), .B(spare_0_low));
  DFFHQNx1_ASAP7_75t_L spare_0_11 (.CLK(clk), .D(spare_0_low));
  TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));

  INVx2_ASAP7_75t_L spare_1_0 (.A(spare_1_low));
  INVx2_ASAP7_75t_L spare_1_1 (.A(spare_1_low));
  BUFx2_ASAP7_75t_L spare_1_2 (.A(spare_1_low));
  NAND2x1_ASAP7_75t_L spare_1_3 (.A(spare_1_low), .B(spare_1_low));
  NOR2x1_ASAP7_75t_L spare_1_4 (.A(spare_1_low), .B(spare_1_low));
  AND2x2_ASAP7_75t_L spare_1_5 (.A(spare_1_low), .B(spare_1_low));
  OR2x2_ASAP7_75t_L spare_1_6 (.A(spare_1_low), .B(spare_1_low));
  AOI21x1_ASAP7_75t_L spare_1_7 (.A1(spare_1_low), .A2(spare_1_low), .B(spare_1_low));
  OAI21x1_ASAP7_75t_L spare_1_8 (.A1(spare_1_low), .A2(spare_1_low), .B(spare_1_low));
  AO22x1_ASAP7_75t_L spare_1_9 (.A1(spare_1_low), .A2(spare_1_low), .B1(spare_1_low), .B2(spare_1_low));
  XOR2x1_ASAP7_75t_L spare_1_10 (.A(spare_1_low), .B(spare_1_low));
  DFFHQNx1_ASAP7_75t_L spare_1_11 (.CLK(clk), .D(spare_1_low));
  TIELOx1_ASAP7_75t_L spare_1_tie (.L(spare_1_low));
endmodule
