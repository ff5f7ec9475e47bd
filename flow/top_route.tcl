# ==========================================================================
# top_route.tcl
# Detailed route of the top and repair on extracted wires
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(SET_RC_TCL)
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build/reports/5_route_drc.rpt -or_seed $::env(ROUTE_SEED)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The repair rounds time the routed top only once its wires are extracted;
# the partition does without.
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(ROUTED_REPAIR_TCL)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Database and reports
# --------------------------------------------------------------------------
# The database is written ahead of extraction, which drops the router's
# patches.
write_db $build/5_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
read_spef $build/5_route.spef

source flow/clock_report.tcl
source flow/top_clock_flat.tcl
source flow/report.tcl
