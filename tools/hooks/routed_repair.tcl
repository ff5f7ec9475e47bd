# ==========================================================================
# routed_repair.tcl
# laypnr's repair rounds on the extracted, routed design
# ==========================================================================

# Each round repairs on extracted wires, routes the changes and extracts
# again, and a round that ends worse is taken back. The kit's technology LEF
# has no antenna rule, so no round looks for one.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_antennas \
  -hold_args $::env(HOLD_OPTIONS) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(BUILD)/reports/5_route_drc.rpt -or_seed $::env(ROUTE_SEED)]
