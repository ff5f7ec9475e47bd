# ==========================================================================
# timing_check.tcl
# Stops a stage on an unconstrained endpoint
# ==========================================================================

set unconstrained $::env(BUILD)/reports/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained

set lines {}
set file [open $unconstrained]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend lines [string trim $line]
  }
}
close $file
if {[llength $lines]} {
  error "timing check: [join [lrange $lines 0 9] {; }]"
}
puts "timing check: every endpoint constrained, every register clocked"
