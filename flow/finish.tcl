# ==========================================================================
# finish.tcl
# Fill cells, final database, netlist and parasitics
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Database, layout and netlist
# --------------------------------------------------------------------------
# All three are written ahead of extraction, which drops the router's
# patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $build/6_final.v

# --------------------------------------------------------------------------
# Parasitics and reports
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef

source flow/clock_report.tcl
source flow/report.tcl
