# ==========================================================================
# global_route.tcl
# Global route and timing repair on its wires
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(SET_RC_TCL)
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

# The router writes its congestion report only where overflow remains, so
# a report of an earlier run goes first.
file delete -force $build/reports/5_1_grt_congestion.rpt
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)

# Hold buffers load the drivers of long nets, so the slew limits are
# repaired once more, with 3% in hand for the moves of detailed placement.
repair_design -slew_margin 3

detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $build/reports/5_1_grt_congestion.rpt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/clock_report.tcl
source flow/report.tcl

write_db $build/5_1_grt.odb
