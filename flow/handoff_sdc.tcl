# ==========================================================================
# handoff_sdc.tcl
# One mode's constraints as the timer holds them
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

read_db $build/6_final.odb
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Constraints on the extracted tree
# --------------------------------------------------------------------------
# The package's SS parasitics go in first, because the port budgets take
# their reference register from the clock arrivals at SS, the corner of the
# read-back.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# --------------------------------------------------------------------------
# Written constraints
# --------------------------------------------------------------------------
write_sdc -digits 6 $::env(HANDOFF_SDC)
