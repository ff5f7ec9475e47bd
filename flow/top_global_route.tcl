# ==========================================================================
# top_global_route.tcl
# Global route of the top, with its flat clock report
# ==========================================================================

source flow/global_route.tcl
source flow/top_clock_flat.tcl
