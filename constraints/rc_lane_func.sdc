# ==========================================================================
# rc_lane_func.sdc
# Functional mode constraints of the lane partition
# ==========================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The speed grade sets the period of core_clk and lane_clk.
set period $::env(CLOCK_PERIOD)

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name lane_clk -period $period [get_ports lane_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks lane_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# test_mode is low in functional use, so the lane reset bypass is off.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Boundary
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# core_clk interface
# --------------------------------------------------------------------------
# Every port is registered at its pin on both sides. The top's spine wiring
# takes 60% of the period to an input pin and 70% from an output pin, and the
# partition keeps the rest less uncertainty: at 1.0 GHz 370 ps for an input
# and 270 ps for an output.
set core_inputs [get_ports {core_rst_n win_data[*] win_valid[*] probe_data[*] probe_valid
  probe_dump lms_enable lms_mu[*] tap_clear tap_select[*] deskew_delay[*] deskew_load
  deskew_drop scan_in[1]}]
set core_outputs [get_ports {tap_value[*] marker_position[*] marker_valid aligned lane_active
  buffer_overflow buffer_underflow marker_error probe_magnitude[*] probe_ready out_data[*]
  out_valid scan_out[1]}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.7 * $period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# --------------------------------------------------------------------------
# lane_clk interface
# --------------------------------------------------------------------------
# Lane data reach the pins 450 ps after the lane clock at the top's pins,
# and the top's channel wiring to this partition takes them to 80% of the
# period (350 ps of wiring at 1.0 GHz).
set lane_inputs [get_ports {lane_data[*] lane_mark[*] scan_in[0]}]

set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max [expr {0.8 * $period}] $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max [expr {0.7 * $period}] [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# scan_en is static in functional use and changes only on the way into
# test, so it is timed like the lane reset: a bounded delay to the flops of
# both clocks, with no hold relation. The top takes 400 ps of the bound up
# to this pin.
set_input_delay -clock core_clk 400 [get_ports scan_en]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_en]
# A static input has no hold relation to either clock.
set_false_path -hold -from [get_ports scan_en]

# --------------------------------------------------------------------------
# Asynchronous lane reset
# --------------------------------------------------------------------------
set_input_delay {*}$outside -max 0 [get_ports lane_rst_n]

# lane_rst_n asserts asynchronously and is released through the lane reset
# synchronizer, so only its delay to that synchronizer is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports lane_rst_n]
# No hold relation exists to an asynchronous assertion.
set_false_path -hold -from [get_ports lane_rst_n]

# --------------------------------------------------------------------------
# Crossings from lane_clk to core_clk
# --------------------------------------------------------------------------
set gray_pointer [get_cells {u_buffer.write_gray[*]*}]
set pointer_sync [get_cells {u_buffer.u_pointer_sync.stage1[*]*}]

# The Gray write pointer changes one bit a lane cycle. Bounding its delay
# keeps the bits within one core cycle of each other at the synchronizer.
set_max_delay 800 -ignore_clock_latency -from $gray_pointer -to $pointer_sync
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from $gray_pointer -to $pointer_sync

set lane_state [get_cells {u_capture.u_reset_sync.stage[1]*}]
set state_sync [get_cells {u_active_sync.stage1*}]

# The lane state is a level that crosses through a two-stage synchronizer.
set_max_delay 800 -ignore_clock_latency -from $lane_state -to $state_sync
# A synchronizer input has no hold relation to the foreign clock.
set_false_path -hold -from $lane_state -to $state_sync

set buffer_words [get_cells {u_buffer.storage*}]
set read_word [get_cells {u_buffer.read_word[*]*}]

# A buffer word is written at least two lane cycles before the synchronized
# pointer lets the reader take it, so its delay is bounded to one cycle.
set_max_delay 800 -ignore_clock_latency -from $buffer_words -to $read_word
# The word is held stable while it is read, so no hold relation applies.
set_false_path -hold -from $buffer_words -to $read_word
