# ==========================================================================
# rc_lane_pins.tcl
# Pin plan of the lane partition
# ==========================================================================

source flow/pins.tcl

lassign $die_area die_x die_y width height
set middle [expr {$height / 2.0}]

# --------------------------------------------------------------------------
# East edge, facing the spine
# --------------------------------------------------------------------------
# core_clk sits in the middle of the edge for a balanced tree. Lane status
# and readback take the north half, the window bus the south half.
place_edge_pins east M4 [ports_of core_clk] [expr {$middle - 0.1}] [expr {$middle + 0.1}]

place_edge_pins east M4 [concat \
  [ports_of {marker_position* marker_valid marker_error aligned lane_active}] \
  [ports_of {buffer_overflow buffer_underflow}] \
  [ports_of {deskew_delay* deskew_load deskew_drop}] \
  [ports_of {lms_enable lms_mu* tap_clear tap_select* tap_value*}] \
  [ports_of {probe_magnitude* probe_ready probe_valid probe_dump probe_data*}] \
  [ports_of {core_rst_n test_mode scan_en scan_in* scan_out*}]] \
  [expr {0.97 * $height}] [expr {$middle + 0.5}]

place_edge_pins east M4 [concat \
  [ports_of {win_valid*}] \
  [ports_of {win_data*}]] \
  [expr {$middle - 0.5}] [expr {0.03 * $height}]

# --------------------------------------------------------------------------
# Lane input, north edge at the spine end
# --------------------------------------------------------------------------
place_edge_pins north M3 [concat \
  [ports_of {lane_clk lane_rst_n}] \
  [ports_of {lane_mark* lane_data*}]] \
  [expr {$width - 2.0}] [expr {$width - 12.0}]

# --------------------------------------------------------------------------
# Canceled output, south edge at the spine end
# --------------------------------------------------------------------------
place_edge_pins south M3 [ports_of {out_valid out_data*}] \
  [expr {$width - 2.0}] [expr {$width - 12.0}]

check_pins_placed
