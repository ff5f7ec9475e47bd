# ==========================================================================
# ir_estimate.tcl
# Static supply drop at an assumed activity
# ==========================================================================

set build $::env(BUILD)
set reports $build/reports
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Final layout at the typical corner
# --------------------------------------------------------------------------
read_db $build/6_final.odb
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $build/6_final.spef

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# Sign-off takes the activity from the testbench's workload. This estimate
# assumes every data net toggles in one cycle of ten instead.
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power > $reports/ir_power.rpt

# --------------------------------------------------------------------------
# Drop
# --------------------------------------------------------------------------
# Each supply is fed at its pins, the M6 straps, as the top feeds them.
set_pdnsim_net_voltage -net VDD -voltage $::env(TYPICAL_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}$::env(IR_OPTIONS) -voltage_file $reports/ir_$net.csv
}
