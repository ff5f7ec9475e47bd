# ==========================================================================
# cts.tcl
# Clock tree, port budgets on the tree, timing repair
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/3_place.odb
source flow/scenes.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The platform estimates clock wires at 2.7 times the resistance of M5, on
# which the trunks are routed, and the tree would come out too deep.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  {*}$::env(CTS_OPTIONS)

# Port budgets count from the mean arrival of the tree, so the constraints
# are read again once it stands.
set ::clock_tree_built 1
if {$port_mean_on_wires} {
  estimate_parasitics -placement
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)

detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------
estimate_parasitics -placement
source flow/clock_report.tcl
source flow/report.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
