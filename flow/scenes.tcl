# ==========================================================================
# scenes.tcl
# Both modes at the slow and the fast corner
# ==========================================================================

# Setup is repaired at the slow corner and hold at the fast one, in both
# modes at once, since shift times the lane_clk to core_clk paths that
# functional mode leaves to the synchronizers.
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}

# The scenes stand before the constraints are read, because on a built tree
# the port budgets look up the clock arrival in every scene.
set_mode func
set_mode shift
define_scene func_slow  -mode func  -liberty $slow_libs
define_scene func_fast  -mode func  -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

# A build that sets PORT_MEAN to signoff reads the constraints on the
# placement estimates. The port budgets then count from the register nearest
# the mean arrival on wires, as in sign-off. On the bare tree that register
# came out up to 9 ps from the mean of the routed top at FF.
set port_mean_on_wires [expr {[info exists ::env(PORT_MEAN)] && $::env(PORT_MEAN) eq "signoff"}]
if {$port_mean_on_wires && [info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(SET_RC_TCL)
  source $::env(ESTIMATES_TCL)
  estimate_parasitics -placement
}

read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# A level that sets SHIFT_INPUT_HOLD_MARGIN repairs the hold of its
# shift-mode inputs to that much more than the constraints ask. The flow's
# timer, sign-off and flat timing place the mean scan_clk arrival that
# these budgets count from up to 22 ps apart in the six-window top. Only the
# repair reads the tighter figure. The lane inputs are left out, since
# padding on them costs the functional setup of the east column.
if {[info exists ::env(SHIFT_INPUT_HOLD_MARGIN)] && $::env(SHIFT_INPUT_HOLD_MARGIN) ne ""} {
  set_mode shift
  set shift_inputs {}
  foreach port [get_ports -quiet {tx_valid tx_data[*] axi_* scan_in[*]} -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
      lappend shift_inputs $port
    }
  }
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(SHIFT_INPUT_HOLD_MARGIN)}] $shift_inputs
  puts "scenes: [llength $shift_inputs] shift-mode inputs repaired to $::env(SHIFT_INPUT_HOLD_MARGIN) ps more hold"
}

# A level that sets CFG_HOLD_MARGIN repairs the hold of its core_clk to
# cfg_clk paths to that much more than the constraints ask. On the top's
# paths from core registers into the AXI block, sign-off read hold at FF
# up to 10.7 ps below the flow's timer, -0.6 ps against +10.0 ps, while
# the other paths agreed. Only the repair reads the tighter figure.
if {[info exists ::env(CFG_HOLD_MARGIN)] && $::env(CFG_HOLD_MARGIN) ne ""} {
  set_mode func
  set_clock_uncertainty -hold [expr {8 + $::env(CFG_HOLD_MARGIN)}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
  puts "scenes: core_clk to cfg_clk repaired to $::env(CFG_HOLD_MARGIN) ps more hold"
}

# The fanout limit of placement holds in every later repair, so that no
# buffer taken out of the scan_en tree leaves a net over it.
foreach mode {shift func} {
  set_mode $mode
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
