# ==========================================================================
# handoff_readback.tcl
# One hand-off SDC timed alone at SS
# ==========================================================================

set report $::env(READBACK_REPORT)

# --------------------------------------------------------------------------
# Netlist, libraries and parasitics of the hand-off
# --------------------------------------------------------------------------
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)

# The SDC is read alone, without the project's helpers, as the chip top
# reads it.
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

# The timing is brought up to date ahead of the report, so that the timer's
# messages on the constraints go to the log and not into a section.
report_worst_slack -max

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
# Each section stands between begin and end lines, so that a section cut
# short by an error is missing from the report.
set file [open $report w]
puts $file "readback $::env(READBACK_DESIGN) $::env(READBACK_MODE) SS"
close $file

proc section {name body} {
  uplevel 1 [list with_output_to_variable section_text $body]
  upvar 1 section_text text
  set file [open $::report a]
  puts $file "begin $name"
  puts -nonewline $file $text
  puts $file "end $name"
  close $file
}

section units {
  report_units
}

# Unconstrained endpoints, unclocked registers, ports without delays,
# loops and clocks without a source, each with the names it found
section setup {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
}

# Worst slack in the library's time unit, and the worst path of each check
section slack {
  puts [format "setup_slack %.3f" [worst_slack -max]]
  puts [format "hold_slack %.3f" [worst_slack -min]]
}

section paths {
  report_checks -path_delay max -digits 3 -no_line_splits
  report_checks -path_delay min -digits 3 -no_line_splits
}
