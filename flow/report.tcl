# ==========================================================================
# report.tcl
# Timing, area and cell reports of a stage
# ==========================================================================

set stage $::env(STAGE)
set reports $::env(BUILD)/reports

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# Each scene of a session with several
set scenes [lmap scene [sta::scenes] { $scene name }]
set scene_slacks {}
if {[llength $scenes] > 1} {
  foreach scene $scenes {
    lappend scene_slacks setup_wns_ps_$scene [format %.1f [worst_slack -max -scene $scene]]
    lappend scene_slacks hold_wns_ps_$scene [format %.1f [worst_slack -min -scene $scene]]
  }
}

# --------------------------------------------------------------------------
# Area and cells
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

# Fill and tap cells are not counted as cells. Taps count towards the
# utilization, as in sign-off.
set cell_area 0.0
set tap_area 0.0
set cells 0
set flavors {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]

set summary [open $reports/${stage}_summary.rpt w]
foreach {label value} [concat [list \
  stage               $stage \
  setup_wns_ps        [format %.1f $setup_wns] \
  setup_tns_ps        [format %.1f $setup_tns] \
  hold_wns_ps         [format %.1f $hold_wns] \
  cells               $cells \
  scan_flops          $scan_flops \
  slvt_cells          $slvt \
  slvt_percent        [format %.1f [expr {100.0 * $slvt / $cells}]] \
  cell_area_um2       [format %.1f $cell_area] \
  core_area_um2       [format %.1f $core_area] \
  utilization_percent [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]] $scene_slacks] {
  puts $summary [format "%-24s %s" $label $value]
  puts [format "%-24s %s" $label $value]
}
close $summary
