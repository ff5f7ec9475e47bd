# ==========================================================================
# flat_timing.tcl
# Setup and hold of one mode over the flat design
# ==========================================================================

source flow/flat_design.tcl

# --------------------------------------------------------------------------
# Constraints of the top
# --------------------------------------------------------------------------
# A session holds one mode and no scenes, so that the parasitics read above
# serve every check. The port budgets count from the mean arrival at the
# registers, which then include those of the partitions.
set mode $::env(FLAT_MODE)
set name ${mode}_[string tolower $corner]
set ::clock_tree_built 1

# With FLAT_PORT_MEAN set to signoff they count from the top's own registers,
# as in sign-off, which sees each partition as a macro. The partitions' clock
# roots are disabled while the constraints are read, so that no clock
# reaches a register inside a partition, and enabled again at once.
set partition_roots {}
if {$::env(FLAT_PORT_MEAN) eq "signoff"} {
  foreach lane $lanes {
    foreach port {core_clk lane_clk} {
      lappend partition_roots {*}[get_pins -of_objects [get_nets $lane/$port] \
        -filter "direction == input && is_hierarchical == false"]
    }
  }
  if {[llength $partition_roots] < 2 * [llength $lanes]} {
    error "flat timing: [llength $partition_roots] partition clock roots, not [expr {2 * [llength $lanes]}]"
  }
  set_disable_timing $partition_roots
}
read_sdc $::env(FLAT_SDC)
if {[llength $partition_roots]} {
  unset_disable_timing $partition_roots
}
# The lane pin clocks are virtual and have no tree.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# --------------------------------------------------------------------------
# Exceptions of the partition on each copy
# --------------------------------------------------------------------------
# The top's constraints see no register inside a partition. Each exception
# of the partition constraints that names its own cells is set again on
# every copy, after the lines that collect those cells. One that names a
# port is left to the top's constraints, which bound the same inputs at the
# top's pins.
set source [open $::env(FLAT_LANE_SDC)]
set text [read $source]
close $source

set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    set command [string trim $command]
    if {$command ne "" && ![string match "#*" $command]} {
      lappend commands $command
    }
    set command ""
  }
}

set exceptions [open $reports/timing_${name}_exceptions.rpt w]
puts $exceptions [format "%-6s %-6s %-7s %-6s %s" mode corner copies action command]
set copied {}
foreach command $commands {
  regexp {^\S+} $command verb
  set collects [expr {$verb eq "set" && [regexp {\[get_(cells|pins|nets) } $command]}]
  if {$verb ni {set_max_delay set_min_delay set_false_path set_multicycle_path} && !$collects} {
    continue
  }
  set line [string map {"\n" " "} $command]
  if {[string match "*get_ports*" $command]} {
    puts $exceptions [format "%-6s %-6s %-7s %-6s %s" $mode $corner - top $line]
    continue
  }
  lappend copied $command
  if {!$collects} {
    puts $exceptions [format "%-6s %-6s %-7d %-6s %s" $mode $corner [llength $lanes] copy $line]
  }
}
close $exceptions

# The lines run in a namespace of their own, so that the partition's
# variables leave this script's alone.
foreach lane $lanes {
  current_instance $lane
  foreach command $copied {
    namespace eval ::partition_constraints $command
  }
  current_instance
}

# --------------------------------------------------------------------------
# Worst paths and slack
# --------------------------------------------------------------------------
# The timer notes its findings on the constraints at the first report. That
# goes to the log, so that the reports hold paths alone.
report_wns
report_tns

# The worst 20 endpoints of each check are written in full, one path each,
# and the worst endpoint of each path group in short. An endpoint that two
# path groups reach is listed once, at its worst.
set summary [open $reports/timing_$name.rpt w]
puts $summary [format "%-6s %-6s %-6s %10s %14s %10s" mode corner check wns_ps tns_ps failing]
foreach {check delay} {setup max hold min} {
  set endpoints {}
  set names {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 40 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if {[get_full_name $endpoint] ni $names && [llength $endpoints] < 20} {
      lappend endpoints $endpoint
      lappend names [get_full_name $endpoint]
    }
  }

  set file $reports/timing_${name}_$check.rpt
  set report [open $file w]
  puts $report "Worst [llength $endpoints] endpoints of $check in mode $mode at $corner"
  close $report
  set index 0
  foreach endpoint $endpoints {
    incr index
    set report [open $file a]
    puts $report "\nPath $index of [llength $endpoints]"
    close $report
    report_checks -path_delay $delay -to $endpoint -digits 1 -no_line_splits >> $file
  }

  report_checks -path_delay $delay -group_path_count 1 -format end -digits 1 -no_line_splits \
    > $reports/timing_${name}_${check}_groups.rpt

  set failing {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -slack_max -0.001] {
    dict set failing [get_full_name [get_property $path endpoint]] 1
  }
  puts $summary [format "%-6s %-6s %-6s %10.2f %14.1f %10d" $mode $corner $check [worst_slack -$delay] \
    [total_negative_slack -$delay] [dict size $failing]]
}
close $summary
