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

# --------------------------------------------------------------------------
# Lane inputs held apart
# --------------------------------------------------------------------------
# Sign-off's run of the top drops the reference pin of the lane input
# delays, so its figures are compared with the slack of the other paths
# alone. The lane inputs' own slack is taken from their ports, since
# report_checks -from these ports does not finish on this netlist.
proc worst_port {ports property} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port $property]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set name [get_full_name $port]
    }
  }
  return [list $worst $name]
}

# A section body runs in a scope of its own, so the ports are global.
if {$::env(READBACK_HELD_APART) ne ""} {
  set held [get_ports $::env(READBACK_HELD_APART)]
  if {![llength $held]} {
    error "no port matches $::env(READBACK_HELD_APART)"
  }

  section held_apart {
    foreach check {setup hold} property {slack_max slack_min} {
      puts [format "%s_slack %.3f %s" $check {*}[worst_port $::held $property]]
    }
    puts "ports [llength $::held]"
  }

  set_disable_timing $held
  section others {
    puts [format "setup_slack %.3f" [worst_slack -max]]
    puts [format "hold_slack %.3f" [worst_slack -min]]
  }
}
