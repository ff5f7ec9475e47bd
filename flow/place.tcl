# ==========================================================================
# place.tcl
# Global placement, scan chains, repair and detailed placement
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/2_floorplan.odb
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REPAIR_SETTINGS_TCL)

# --------------------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Spare cells
if {$::env(SPARE_CELLS) ne ""} {
  source flow/spares.tcl
}

source flow/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The fanout limit makes repair_design build a buffer tree for scan_en and
# the other wide nets. The constraints set no limit of their own.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set_max_fanout $::env(MAX_FANOUT) [current_design]
source flow/test_mode_tree.tcl

if {$::env(REPAIR_SETUP)} {
  repair_timing -setup
}

detailed_placement
improve_placement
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
source flow/report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $build/3_place.v
