# ==========================================================================
# clock_report.tcl
# Clock insertion and skew in each scene
# ==========================================================================

set stage $::env(STAGE)
set reports $::env(BUILD)/reports
set scenes [lmap scene [sta::scenes] { $scene name }]

# --------------------------------------------------------------------------
# Reports of the timer
# --------------------------------------------------------------------------
foreach scene $scenes {
  report_clock_latency -scenes $scene -digits 1 > $reports/${stage}_latency_$scene.rpt
  report_clock_skew -scenes $scene -digits 1 > $reports/${stage}_skew_$scene.rpt
}

# --------------------------------------------------------------------------
# Insertion at the register clock pins
# --------------------------------------------------------------------------
# The latency of a pin is taken midway between its early and late arrival,
# which takes the derates out again. Skew is the spread of these latencies
# over all registers of the clock.
set summary [open $reports/${stage}_clocks.rpt w]
puts $summary [format "%-10s %-12s %6s %9s %9s %9s %9s" clock scene pins min_ps max_ps mean_ps skew_ps]
foreach scene $scenes {
  set_scene $scene
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend latencies [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $latencies]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $summary [format "%-10s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $name $scene [llength $latencies] \
      $low $high $mean [expr {$high - $low}]]
  }
}
close $summary
set_scene [lindex $scenes 0]
