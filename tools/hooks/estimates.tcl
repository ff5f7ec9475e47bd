# ==========================================================================
# estimates.tcl
# laypnr's wire estimates from the extraction rules
# ==========================================================================

# Estimates on placed and globally routed wires then foretell extraction.
set_extraction_rules_file $::env(RCX_RULES)
