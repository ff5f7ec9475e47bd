# ==========================================================================
# top_finish.tcl
# Finish of the top, with its flat clock report
# ==========================================================================

source flow/finish.tcl
source flow/top_clock_flat.tcl
