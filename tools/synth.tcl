# ==========================================================================
# synth.tcl
# gatesyn script of both levels
# ==========================================================================

set out $env(SYNTH_DIR)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $env(SET_RC_TCL)

set_dont_use [concat $env(DONT_USE_CELLS) $env(SYNTH_DONT_USE)]

# Clock gates of the low-power build, one kit gate for each enable that
# holds enough register bits
if {$env(CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $env(CLOCK_GATE_CELL)
  set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS) \
    -max_bits $env(CLOCK_GATE_MAX_BITS)
}
set_tie_cells -high $env(TIE_HIGH) -low $env(TIE_LOW) -per_port
set_thread_count $env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
set options [list -top $env(DESIGN)]
foreach module $env(RTL_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$env(RTL_FILES)

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The late derate of the constraints plus this margin covers what placement
# and the scan swap add.
set_layout_estimate -figures [list derate $env(SYNTH_MARGIN)]

# --------------------------------------------------------------------------
# Constraints and build
# --------------------------------------------------------------------------
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

synthesize -stages $out/1_synth_stages

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------
report_results > $out/reports/1_synth_results.rpt
report_estimate -path_count 4 > $out/reports/1_synth_estimate.rpt
report_cell_usage > $out/reports/1_synth_cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/reports/1_synth_checks.rpt
write_register_record -flat $out/reports/1_synth_registers.tsv

write_netlist $out/1_synth.v
