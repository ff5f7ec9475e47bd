# ==========================================================================
# handoff_bad_rc_lane_func.sdc
# Partition constraints without lane_clk, one port misnamed
# ==========================================================================

# Times in ps, capacitances in fF. Every value is a number, so the file
# stands alone, but lane_clk is not declared and probe_dumped matches no
# port of the partition.
current_design rc_lane
create_clock -name core_clk -period 1000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30 core_clk
set_clock_uncertainty -hold 8 core_clk
set_propagated_clock [get_clocks {core_clk}]

set_input_delay 600 -clock [get_clocks {core_clk}] -max [get_ports {core_rst_n win_data[*] win_valid[*]
  probe_data[*] probe_valid probe_dump lms_enable lms_mu[*] tap_clear probe_dumped deskew_delay[*]
  deskew_load deskew_drop scan_in[1]}]
set_input_delay 0 -clock [get_clocks {core_clk}] -min [get_ports {core_rst_n win_data[*] win_valid[*]
  probe_data[*] probe_valid probe_dump lms_enable lms_mu[*] tap_clear probe_dumped deskew_delay[*]
  deskew_load deskew_drop scan_in[1]}]
set_output_delay 700 -clock [get_clocks {core_clk}] -max [all_outputs]
set_output_delay 0 -clock [get_clocks {core_clk}] -min [all_outputs]

set_case_analysis 0 [get_ports {test_mode}]
set_load -pin_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
