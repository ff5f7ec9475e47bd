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

read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# The fanout limit of placement holds in every later repair, so that no
# buffer taken out of the scan_en tree leaves a net over it.
foreach mode {shift func} {
  set_mode $mode
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
