# ==========================================================================
# edits_wrong_net.tcl
# Clamp edit list with a misconnected spare input
# ==========================================================================

# spare_0_7/A2 takes mu_q[1] where the clamp needs mu_q[3].
set eco_nets {
  {eco2_0}
  {eco2_1}
}
set eco_connects {
  {{spare_0_7} {A1} {mu_q[2]}}
  {{spare_0_7} {B} {mu_q_n[0]}}
  {{spare_0_7} {A2} {mu_q[1]}}
  {{spare_0_7} {Y} {eco2_0}}
  {{mu_delay_reg_0} {D} {eco2_0}}
  {{spare_0_9} {A1} {mu_q[1]}}
  {{spare_0_9} {A2} {mu_q_n[2]}}
  {{spare_0_9} {B1} {mu_q[1]}}
  {{spare_0_9} {B2} {mu_q_n[3]}}
  {{spare_0_9} {Y} {eco2_1}}
  {{mu_delay_reg_1} {D} {eco2_1}}
}
