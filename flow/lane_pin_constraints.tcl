# ==========================================================================
# lane_pin_constraints.tcl
# Lane inputs timed from each lane clock pin
# ==========================================================================

# Times in ps. Read after the functional constraints, whose clocks,
# uncertainty, derates and mode these keep.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The lane pin clocks are virtual and have no tree.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The edge at each lane clock pin is the reference of its data, so no
# source latency stands ahead of the pin.
set_clock_latency -source 0 [get_clocks lane*_clk]

# --------------------------------------------------------------------------
# Lane data and markers
# --------------------------------------------------------------------------
# The inputs change from 0 to 450 ps after the rising edge at their lane
# clock pin. The maximum names no reference pin here, so it counts from that
# edge and not from the mean arrival at the registers. The minimum of 0 on
# the virtual laneK_pin_clk already counts from the edge at the pin.
#
# The functional maximum is removed first. With -add_delay on the same clock
# the timer keeps the larger of the two values and the functional reference
# pin, so the budget of the constraints would be timed in place of this one.
foreach lane {0 1 2 3 4 5 6 7} {
  set ports [get_ports [list lane${lane}_data[*] lane${lane}_mark[*]]]
  unset_input_delay -clock lane${lane}_clk -max $ports
  set_input_delay -clock lane${lane}_clk -max 450 -add_delay $ports
}
