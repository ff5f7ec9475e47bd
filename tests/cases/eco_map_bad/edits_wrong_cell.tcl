# ==========================================================================
# edits_wrong_cell.tcl
# Clamp edits with an OAI21 spare where an AOI21 belongs
# ==========================================================================

# spare_0_8 (OAI21x1) is wired as the mapping wires spare_0_7 (AOI21x1).
set eco_nets {
  {eco2_0}
  {eco2_1}
}
set eco_connects {
  {{spare_0_8} {A1} {mu_q[2]}}
  {{spare_0_8} {B} {mu_q_n[0]}}
  {{spare_0_8} {A2} {mu_q[3]}}
  {{spare_0_8} {Y} {eco2_0}}
  {{mu_delay_reg_0} {D} {eco2_0}}
  {{spare_0_9} {A1} {mu_q[1]}}
  {{spare_0_9} {A2} {mu_q_n[2]}}
  {{spare_0_9} {B1} {mu_q[1]}}
  {{spare_0_9} {B2} {mu_q_n[3]}}
  {{spare_0_9} {Y} {eco2_1}}
  {{mu_delay_reg_1} {D} {eco2_1}}
}
