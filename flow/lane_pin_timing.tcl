# ==========================================================================
# lane_pin_timing.tcl
# Lane data and marker inputs timed from the lane clock pins
# ==========================================================================

source flow/flat_design.tcl

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Before the tree the functional constraints give every port budget against
# its clock alone, with no reference pin, and the lane inputs are then set
# again from their clock pins.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
read_sdc flow/lane_pin_constraints.tcl

# The timer notes its findings on the constraints at the first report. That
# goes to the log, so that the reports hold paths alone.
report_wns

# --------------------------------------------------------------------------
# Slack of each lane
# --------------------------------------------------------------------------
# Every data and marker input of a lane is timed to the registers it
# reaches. The worst setup and hold path of each lane is written in full.
set table [open $reports/lane_pins_[string tolower $corner].rpt w]
puts $table [format "%-4s %-6s %5s %9s %8s %9s %9s %10s %11s" lane corner ports endpoints outside \
  setup_ps hold_ps arrival_ps required_ps]
set file $reports/lane_pins_[string tolower $corner]_paths.rpt
set report [open $file w]
puts $report "Worst setup and hold path of each lane at $corner"
close $report

foreach lane $lanes {
  regexp {[0-9]+$} $lane index
  set ports [get_ports [list lane${index}_data[*] lane${index}_mark[*]]]

  # Each input reaches at least one register, and every register it reaches
  # is counted.
  set endpoints {}
  foreach port $ports {
    set reached [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1]
    if {![llength $reached]} {
      error "lane pin timing: [get_full_name $port] reaches no register"
    }
    foreach path $reached {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  set outside 0
  foreach endpoint [dict keys $endpoints] {
    if {![string match $lane/u_capture.* $endpoint]} {
      incr outside
    }
  }

  set setup [lindex [find_timing_paths -from $ports -path_delay max -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -from $ports -path_delay min -sort_by_slack] 0]
  puts $table [format "%-4s %-6s %5d %9d %8d %9.1f %9.1f %10.1f %11.1f" $index $corner [llength $ports] \
    [dict size $endpoints] $outside [get_property $setup slack] [get_property $hold slack] \
    [get_property $hold arrival] [get_property $hold required]]

  foreach {check delay path} [list setup max $setup hold min $hold] {
    set report [open $file a]
    puts $report "\nLane $index $check"
    close $report
    report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -digits 1 -no_line_splits >> $file
  }
}
close $table
