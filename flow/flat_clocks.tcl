# ==========================================================================
# flat_clocks.tcl
# Clock insertion and skew over the flat design
# ==========================================================================

source flow/flat_design.tcl

# --------------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# The lane pin clocks are virtual and have no tree.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# --------------------------------------------------------------------------
# Insertion at every register clock pin
# --------------------------------------------------------------------------
# The insertion of a pin is the arrival of its clock's rising edge there,
# counted from the edge at the clock's own pin, midway between the early
# and the late arrival so that the derates cancel. SRAM clock pins count as
# registers. Skew is the spread of these insertions over a group.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set insertions {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach clock $clocks {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found $clock [expr {($early + $late) / 2.0}]
    }
  }
  set name [get_full_name $pin]
  if {[llength $found] != 2} {
    error "flat clocks: $name is reached by [expr {[llength $found] / 2}] rising clocks"
  }
  lassign $found clock insertion

  set group top
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    set group $lane
  } elseif {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    set group srams
  }
  dict lappend insertions $clock,$group $insertion
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# The top's row holds its registers and SRAMs, and the flat row adds every
# partition. cfg_clk is set against the whole of core_clk too.
set used {}
proc values {keys} {
  set found {}
  foreach key $keys {
    if {![dict exists $::insertions $key]} {
      error "flat clocks: no register clock pins in $key"
    }
    lappend found {*}[dict get $::insertions $key]
    lappend ::used $key
  }
  return $found
}

set rows {}
lappend rows core_clk top [values {core_clk,top core_clk,srams}]
lappend rows core_clk srams [values core_clk,srams]
foreach lane $lanes {
  lappend rows core_clk $lane [values core_clk,$lane]
}
set core_groups [concat core_clk,top core_clk,srams [lmap lane $lanes { set lane core_clk,$lane }]]
lappend rows core_clk flat [values $core_groups]
lappend rows cfg_clk top [values cfg_clk,top]
lappend rows cfg_clk to_core [values [concat cfg_clk,top $core_groups]]
foreach lane $lanes {
  regexp {[0-9]+$} $lane index
  lappend rows lane${index}_clk $lane [values lane${index}_clk,$lane]
}

# Every pin stands in some row.
foreach key [dict keys $insertions] {
  if {$key ni $used} {
    error "flat clocks: the pins of $key stand in no row"
  }
}

set report [open $reports/clocks_[string tolower $corner].rpt w]
puts $report [format "%-10s %-6s %-8s %7s %9s %9s %9s %9s" clock corner group sinks min_ps max_ps mean_ps skew_ps]
foreach {clock group found} $rows {
  set low [tcl::mathfunc::min {*}$found]
  set high [tcl::mathfunc::max {*}$found]
  set mean [expr {[tcl::mathop::+ {*}$found] / [llength $found]}]
  puts $report [format "%-10s %-6s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $group [llength $found] \
    $low $high $mean [expr {$high - $low}]]
}
close $report
