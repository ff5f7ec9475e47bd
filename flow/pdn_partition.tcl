# ==========================================================================
# pdn_partition.tcl
# Power grid of a partition, pins on M6
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# The grid ends at M6, whose straps are the partition's supply pins. The
# top reaches them from M7.
define_pdn_grid -name partition -voltage_domains CORE -pins M6

add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.500
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.500

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}
