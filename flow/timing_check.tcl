# ==========================================================================
# timing_check.tcl
# Stops a stage on an unconstrained endpoint
# ==========================================================================

set modes [lmap mode [get_modes] { get_name $mode }]

# --------------------------------------------------------------------------
# Report of each mode
# --------------------------------------------------------------------------
set lines {}
foreach mode $modes {
  if {[llength $modes] > 1} {
    set_mode $mode
  }
  set unconstrained $::env(BUILD)/reports/unconstrained_$mode.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $unconstrained

  set file [open $unconstrained]
  set counted {}
  set listed 0
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
      lappend counted $count
      continue
    }
    incr listed
    lappend lines "$mode: $line"
  }
  close $file

  # Each count that the report states is matched by the names it lists.
  foreach count $counted {
    if {$count != $listed} {
      lappend lines "$mode: $count unconstrained endpoints counted, $listed listed in $unconstrained"
    }
  }
}
if {[llength $modes] > 1} {
  set_mode [lindex $modes 0]
}
if {[llength $lines]} {
  error "timing check: [join [lrange $lines 0 9] {; }]"
}
puts "timing check: every endpoint constrained, every register clocked, in modes [join $modes {, }]"
