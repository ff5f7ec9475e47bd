# ==========================================================================
# handoff_bad_standalone.sdc
# Partition constraints that still lean on the sign-off helper
# ==========================================================================

# The helper is sourced, a budget is taken from it into a variable, a delay
# is computed and an uncertainty is given as a word, so the file does not
# stand alone.
current_design rc_lane
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1000 [get_ports {core_clk}]
set_clock_uncertainty -setup setup_margin core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [get_ports {win_data[*]}]
set_output_delay [expr {1000 - 300}] -clock [get_clocks {core_clk}] -max [get_ports {out_data[*]}]
