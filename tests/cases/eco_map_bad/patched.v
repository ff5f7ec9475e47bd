// ==========================================================================
// patched.v
// MU register stage with MU clamped at 12
// ==========================================================================

module mu_stage (clk, lms_mu, mu);
  input        clk;
  input  [3:0] lms_mu;
  output [3:0] mu;

  wire [3:0] mu_q_n;
  wire [3:0] mu_q;
  wire [3:0] mu_next;
  wire [3:0] delay_n;
  wire       below_twelve;

  // Input register
  DFFHQNx1_ASAP7_75t_L mu_q_reg_0 (.CLK(clk), .D(lms_mu[0]), .QN(mu_q_n[0]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_1 (.CLK(clk), .D(lms_mu[1]), .QN(mu_q_n[1]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_2 (.CLK(clk), .D(lms_mu[2]), .QN(mu_q_n[2]));
  DFFHQNx1_ASAP7_75t_L mu_q_reg_3 (.CLK(clk), .D(lms_mu[3]), .QN(mu_q_n[3]));
  INVx2_ASAP7_75t_L mu_q_inv_0 (.A(mu_q_n[0]), .Y(mu_q[0]));
  INVx2_ASAP7_75t_L mu_q_inv_1 (.A(mu_q_n[1]), .Y(mu_q[1]));
  INVx2_ASAP7_75t_L mu_q_inv_2 (.A(mu_q_n[2]), .Y(mu_q[2]));
  INVx2_ASAP7_75t_L mu_q_inv_3 (.A(mu_q_n[3]), .Y(mu_q[3]));

  // Bits 1 and 0 clear from MU 12 up, which holds MU at 12
  NAND2x1_ASAP7_75t_L clamp_nand (.A(mu_q[3]), .B(mu_q[2]), .Y(below_twelve));
  AND2x2_ASAP7_75t_L clamp_and_0 (.A(mu_q[0]), .B(below_twelve), .Y(mu_next[0]));
  AND2x2_ASAP7_75t_L clamp_and_1 (.A(mu_q[1]), .B(below_twelve), .Y(mu_next[1]));

  // First delay stage
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_0 (.CLK(clk), .D(mu_next[0]), .QN(delay_n[0]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_1 (.CLK(clk), .D(mu_next[1]), .QN(delay_n[1]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_2 (.CLK(clk), .D(mu_q[2]), .QN(delay_n[2]));
  DFFHQNx1_ASAP7_75t_L mu_delay_reg_3 (.CLK(clk), .D(mu_q[3]), .QN(delay_n[3]));
  INVx2_ASAP7_75t_L mu_inv_0 (.A(delay_n[0]), .Y(mu[0]));
  INVx2_ASAP7_75t_L mu_inv_1 (.A(delay_n[1]), .Y(mu[1]));
  INVx2_ASAP7_75t_L mu_inv_2 (.A(delay_n[2]), .Y(mu[2]));
  INVx2_ASAP7_75t_L mu_inv_3 (.A(delay_n[3]), .Y(mu[3]));
endmodule
