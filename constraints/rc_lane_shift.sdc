# ==========================================================================
# rc_lane_shift.sdc
# Scan shift constraints of the lane partition
# ==========================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
# In test mode the top's clock muxes drive scan_clk into both clock pins, so
# the two pins carry one clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Test mode is high throughout shift and holds the lane reset off.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high throughout shift.
set_case_analysis 1 [get_ports scan_en]

# Every clock gate is open in shift, through its test enable (test_mode at
# the cfg_clk gate, scan_en at the inferred gates). OpenSTA passes no clock
# edge through the kit's ICG cells while SE is held at 1, and would leave
# the registers behind them untimed, so each gate's test enable is taken as
# 0 here. The gate's enable, which is left free, then lets the clock pass,
# and its clock gating check is timed as well.
set gate_tests {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_tests [get_pins [get_full_name $gate]/SE]
}
if {[llength $gate_tests]} {
  set_case_analysis 0 $gate_tests
}

# --------------------------------------------------------------------------
# Boundary
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Ports, 30% of the scan period
# --------------------------------------------------------------------------
set inputs [get_ports {core_rst_n win_data[*] win_valid[*] probe_data[*] probe_valid
  probe_dump lms_enable lms_mu[*] tap_clear tap_select[*] deskew_delay[*] deskew_load
  deskew_drop lane_data[*] lane_mark[*] scan_in[*]}]

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# --------------------------------------------------------------------------
# Asynchronous lane reset
# --------------------------------------------------------------------------
set_input_delay {*}$outside -max 0 [get_ports lane_rst_n]

# lane_rst_n still clears the lane reset synchronizer asynchronously, so
# only its delay is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n]
# No hold relation exists to an asynchronous assertion.
set_false_path -hold -from [get_ports lane_rst_n]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
# The crossings of the functional mode end on D pins, which no scan register
# takes while scan_en is high, and on unscanned synchronizer stages, whose
# values reach no chain. In shift they keep the bound of the functional
# mode and have no hold relation. The scan flush shows every chain intact
# while these registers shift.
# make shift-proof proves both exceptions on the final netlist, with
# test_mode and scan_en high: every read_word register loads its scan input,
# and no scanned register or scan output depends on the pointer stages.
set gray_pointer [get_cells {u_buffer.write_gray[*]*}]
set pointer_sync [get_cells {u_buffer.u_pointer_sync.stage1[*]*}]
# Gray write pointer into its synchronizer, bounded as in functional mode
set_max_delay 800 -ignore_clock_latency -from $gray_pointer -to $pointer_sync
# Gray write pointer into its synchronizer, no hold relation in shift
set_false_path -hold -from $gray_pointer -to $pointer_sync

set buffer_words [get_cells {u_buffer.storage*}]
set read_word [get_cells {u_buffer.read_word[*]*}]
# Buffer words into the read register, bounded as in functional mode
set_max_delay 800 -ignore_clock_latency -from $buffer_words -to $read_word
# Buffer words into the read register, no hold relation in shift
set_false_path -hold -from $buffer_words -to $read_word
