# ==========================================================================
# gray_report.tcl
# Gray pointer arrivals at the synchronizers, one corner
# ==========================================================================

set corner $::env(GRAY_CORNER)
set design $::env(GRAY_DESIGN)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Routed netlists, libraries of the corner and parasitics
# --------------------------------------------------------------------------
foreach lef $::env(GRAY_LEFS) {
  read_lef $lef
}
foreach lib $::env(GRAY_LIBS) {
  read_liberty $lib
}

# The flat top reads the partition's netlist as a module of its own, in
# place of its abstract, so that its SPEF can be read under each instance.
foreach netlist $::env(GRAY_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(GRAY_SDC)
read_spef $::env(GRAY_SPEF)
foreach instance $::env(GRAY_PARTITIONS) {
  read_spef -path $instance $::env(GRAY_PARTITION_SPEF)
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------
# Early and late arrival of a clock's rising edge at a pin, as "rise_early
# rise_late fall_early fall_late" with "---" where an edge does not arrive
proc rising_arrivals {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

with_output_to_variable units {report_units}
if {![regexp {time 1ps} $units]} {
  error "gray report: the time unit is not 1 ps"
}

# Each bit of a Gray write pointer is named write_gray[N] in its elastic
# buffer. Its capture is taken from the D pins in its fanout, not from the
# synchronizer's name, so that a second register load shows in the report.
# The scan path to the next flop's SI pin is left out.
set report [open $::env(GRAY_REPORT) w]
puts $report "design $design"
puts $report "corner $corner"
puts $report "unit ps"
foreach input [concat $::env(GRAY_NETLISTS) $::env(GRAY_SPEF)] {
  puts $report "input $input"
}
if {[llength $::env(GRAY_PARTITIONS)]} {
  puts $report "input $::env(GRAY_PARTITION_SPEF)"
}

set bits 0
foreach cell [get_cells -hierarchical {u_buffer.write_gray*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*u_buffer\.write_gray)\[(\d+)\]} $name -> bus index]} {
    continue
  }
  incr bits
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1 || [llength $output] != 1} {
    puts $report "bit $bus $index none"
    continue
  }
  set clock [get_name [lindex $clocks 0]]

  set captures {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[get_name $pin] eq "D"} {
      lappend captures $pin
    }
  }
  if {[llength $captures] != 1} {
    puts $report "bit $bus $index $clock captures [llength $captures]"
    continue
  }
  set capture [lindex $captures 0]

  set launch [rising_arrivals $clock_pin $clock]
  set arrival [rising_arrivals $capture $clock]
  if {![llength $launch] || ![llength $arrival]} {
    puts $report "bit $bus $index $clock [get_full_name $capture] unclocked"
    continue
  }
  lassign $launch insertion_early insertion_late
  lassign $arrival rise_early rise_late fall_early fall_late
  puts $report [format "bit %s %s %s %s %s %s %s %s %s %s" $bus $index $clock [get_full_name $capture] \
    $insertion_early $insertion_late $rise_early $rise_late $fall_early $fall_late]
}

puts $report "end $bits"
close $report
puts "gray report: $bits bits of $design at the $corner corner in $::env(GRAY_REPORT)"
