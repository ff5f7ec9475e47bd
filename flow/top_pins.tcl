# ==========================================================================
# top_pins.tcl
# Pin plan of the top, by edge and group
# ==========================================================================

source flow/pins.tcl

lassign $die_area die_x die_y width height
set centre       [expr {$width / 2.0}]
set lane_height  [dict get $top_plan lane_height]
set channel      [dict get $top_plan channel]
set row_y        [dict get $top_plan row_y]

# Ports of one lane, clock and reset first
proc lane_ports {lane} {
  return [concat [ports_of lane${lane}_clk] [ports_of lane${lane}_rst_n] \
    [ports_of lane${lane}_mark*] [ports_of lane${lane}_data*]]
}

# Output bits of one lane, valid first
proc output_ports {lane} {
  set names [ports_of "out_valid\[$lane\]"]
  for {set bit [expr {36 * $lane}]} {$bit < 36 * ($lane + 1)} {incr bit} {
    lappend names {*}[ports_of "out_data\[$bit\]"]
  }
  return $names
}

# --------------------------------------------------------------------------
# West edge, lane inputs
# --------------------------------------------------------------------------
# Lanes r and r+4 enter through the channel north of partition row r, so
# that the lane bus and its clock reach both partitions of the row in the
# same channel. The lane clock mux sits beside the clock pin.
for {set row 0} {$row < 4} {incr row} {
  set low [expr {[lindex $row_y $row] + $lane_height}]
  place_edge_pins west M4 [concat [lane_ports $row] [lane_ports [expr {$row + 4}]]] \
    [expr {$low + $channel - 0.5}] [expr {$low + 0.5}]
}

# --------------------------------------------------------------------------
# East edge, canceled output
# --------------------------------------------------------------------------
# The outputs of lanes r and r+4 leave through the channel south of row r,
# where their output stage sits.
for {set row 0} {$row < 4} {incr row} {
  set high [lindex $row_y $row]
  place_edge_pins east M4 [concat [output_ports $row] [output_ports [expr {$row + 4}]]] \
    [expr {$high - 0.5}] [expr {$high - $channel + 0.5}]
}

# --------------------------------------------------------------------------
# North edge, core clock and transmit symbols
# --------------------------------------------------------------------------
# core_clk enters on the spine axis, above the clock root in the centre
# strip. The transmit word lands beside it, over the write logic.
place_edge_pins north M3 [ports_of core_clk] [expr {$centre - 0.1}] [expr {$centre + 0.1}]
place_edge_pins north M3 [ports_of core_rst_n] [expr {$centre - 2.0}] [expr {$centre - 1.0}]
place_edge_pins north M3 [concat [ports_of tx_valid] [ports_of tx_data*]] \
  [expr {$centre + 1.0}] [expr {$centre + 13.0}]

# --------------------------------------------------------------------------
# South edge, AXI and test
# --------------------------------------------------------------------------
# The AXI port lies under the spine, next to the profile banks and the
# register logic in the south margin. The test ports lie west of it.
place_edge_pins south M3 [concat \
  [ports_of {axi_aclk}] \
  [ports_of {axi_aw*}] \
  [ports_of {axi_w*}] \
  [ports_of {axi_b*}] \
  [ports_of {axi_ar*}] \
  [ports_of {axi_r*}]] \
  [expr {$centre - 20.0}] [expr {$centre + 20.0}]

# scan_en and test_mode reach every flop and partition, so they take the
# test pins nearest the spine.
place_edge_pins south M3 [concat \
  [ports_of scan_en] [ports_of test_mode] [ports_of scan_clk] \
  [ports_of {scan_in*}] \
  [ports_of {scan_out*}]] \
  [expr {$centre - 22.0}] [expr {$centre - 50.0}]

check_pins_placed
