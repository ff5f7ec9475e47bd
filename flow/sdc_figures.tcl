# ==========================================================================
# sdc_figures.tcl
# Partition clock figures that the top's constraints copy
# ==========================================================================

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_DIR)
set lane_build $::env(FLAT_LANE_BUILD)
set_thread_count $::env(FLAT_THREADS)

# --------------------------------------------------------------------------
# Final partition at one corner
# --------------------------------------------------------------------------
read_db $lane_build/6_final.odb
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "sdc figures: the time unit is not 1 ps"
}

# The timing view is written from the functional constraints without their
# driving cells, so its arcs count from ideal edges at the pins. The driving
# cells are split off here and read once the view's figures are taken.
set source [open $::env(FLAT_LANE_SDC)]
set view_sdc [open $reports/sdc_figures_view.sdc w]
set drivers_sdc [open $reports/sdc_figures_drivers.sdc w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    puts $drivers_sdc $line
  } else {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
close $drivers_sdc

set ::clock_tree_built 1
read_sdc $reports/sdc_figures_view.sdc
read_spef $lane_build/6_final.spef

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a register clock pin
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "sdc figures: no rising edge of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Every register that scan_en reaches, with its delay from the pin plus its
# setup time. The view's setup arc of scan_en against a clock is the worst,
# over that clock's registers, of this delay less the register's early
# clock arrival, so the arc is formed here the same way.
proc scan_enable_rows {conditions} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    error "sdc figures: scan_en reaches no register"
  }
  set worst {}
  set arcs {}
  set counts {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set clock_pin [get_property $path endpoint_clock_pin]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      error "sdc figures: $endpoint is clocked by [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set delay [expr {[get_property $path arrival] - $start + [$path margin] * 1e12}]
    set early [lindex [rising_arrival $clock_pin $clock] 0]
    set arc [expr {$delay - $early}]
    dict incr counts $clock
    if {![llength $worst] || $delay > [lindex $worst 0]} {
      set worst [list $delay $endpoint]
    }
    if {![dict exists $arcs $clock] || $arc > [lindex [dict get $arcs $clock] 0]} {
      dict set arcs $clock [list $arc $endpoint $early [get_full_name $clock_pin]]
    }
  }

  set rows {}
  lappend rows [list scan_en_path $conditions all [llength $paths] {*}$worst]
  foreach clock [lsort [dict keys $arcs]] {
    lassign [dict get $arcs $clock] arc endpoint early clock_pin
    lappend rows [list scan_en_arc $conditions $clock [dict get $counts $clock] $arc $endpoint]
    lappend rows [list scan_en_latency $conditions $clock [dict get $counts $clock] $early $clock_pin]
  }
  return $rows
}

# Mean insertion of lane_clk at the registers that capture lane_data and
# lane_mark, midway between early and late arrival as the clock report
# counts it
proc lane_capture_row {conditions} {
  set endpoints [get_fanout -from [get_ports {lane_data[*] lane_mark[*]}] -endpoints_only]
  if {![llength $endpoints]} {
    error "sdc figures: lane_data and lane_mark reach no register"
  }
  set insertions {}
  foreach endpoint $endpoints {
    set clock_pin [get_pins -quiet -of_objects [$endpoint instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "sdc figures: [get_full_name $endpoint] is no register input"
    }
    lassign [rising_arrival $clock_pin lane_clk] early late
    lappend insertions [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
  return [list lane_insertion $conditions lane_clk [llength $insertions] $mean -]
}

# --------------------------------------------------------------------------
# View conditions, then with the driving cells
# --------------------------------------------------------------------------
# The driving cells stand in for the top's clock buffers and set the slews
# at the pins, as in the partition's own clock report.
set rows [scan_enable_rows ideal]
read_sdc $reports/sdc_figures_drivers.sdc
lappend rows {*}[scan_enable_rows driven]
lappend rows [lane_capture_row driven]

set report [open $reports/sdc_figures_[string tolower $corner].rpt w]
puts $report [format "%-15s %-10s %-8s %9s %9s  %s" figure conditions clock registers value_ps at]
foreach row $rows {
  puts $report [format "%-15s %-10s %-8s %9d %9.2f  %s" {*}$row]
}
close $report
