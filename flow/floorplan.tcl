# ==========================================================================
# floorplan.tcl
# Die, pins, taps, power grid and scan swap
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

# --------------------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------------------
source $build/2_floorplan_size.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(MAKE_TRACKS_TCL)

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# --------------------------------------------------------------------------
# Pins and macros
# --------------------------------------------------------------------------
source $::env(PINS_TCL)
if {$::env(MACROS_TCL) ne ""} {
  source $::env(MACROS_TCL)
}

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

source $::env(PDN_TCL)
pdngen

# --------------------------------------------------------------------------
# Scan swap
# --------------------------------------------------------------------------
source flow/scan_swap.tcl

# The constraints are read once the flops carry their final masters, since
# an exception on a replaced instance would be dropped.
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------
set grid_only 1
source flow/supply_check.tcl
report_design_area

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
