# ==========================================================================
# top_clock_flat.tcl
# core_clk latency over the top and its partitions
# ==========================================================================

# A partition's registers are reached at its core_clk pin plus its own
# insertion, which its Liberty view gives as the shortest and longest clock
# tree path at the pin's slew. The report sets these beside the top's own
# registers in each scene, so that flat skew is seen from the first tree on.

set stage $::env(STAGE)
set reports $::env(BUILD)/reports

# --------------------------------------------------------------------------
# Liberty insertion of a partition clock pin
# --------------------------------------------------------------------------
# Value of a one-index table at the given input slew, by linear steps
proc table_value {indices values slew} {
  if {$slew <= [lindex $indices 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $indices]} {incr i} {
    set high [lindex $indices $i]
    if {$slew <= $high || $i == [llength $indices] - 1} {
      set low [lindex $indices [expr {$i - 1}]]
      set share [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

set liberty_texts {}

# Shortest and longest rising insertion behind a clock pin of a Liberty view
proc liberty_insertion {file pin slew} {
  if {![dict exists $::liberty_texts $file]} {
    set handle [open $file]
    dict set ::liberty_texts $file [read $handle]
    close $handle
  }
  set text [dict get $::liberty_texts $file]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "flat clocks: $file has no pin $pin"
  }
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "flat clocks: $file has no $kind at $pin"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> indices]} {
      error "flat clocks: $file has no template $template"
    }
    lappend found [table_value [split $indices ,] [split $values ,] $slew]
  }
  return $found
}

# Liberty view of the partition in a scene: the slow one at SS, else the
# fast one
proc lane_view {scene} {
  set libs [expr {[string match *_slow $scene] ? $::env(MACRO_LIBS) : $::env(MACRO_FAST_LIBS)}]
  foreach lib $libs {
    if {[string match *rc_lane_*.lib $lib]} {
      return $lib
    }
  }
  error "flat clocks: no partition view for $scene"
}

# Rising arrival of a clock at a pin in a scene, midway between early and
# late, or nothing where that clock does not reach the pin
proc pin_arrival {pin scene {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set lane_pins [get_pins u_lane*/core_clk]
set register_pins {}
set sram_pins {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] getName] eq "rc_lane"} {
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } else {
    lappend register_pins $pin
  }
}

set flat [open $reports/${stage}_flat_clocks.rpt w]
puts $flat [format "%-12s %-9s %9s %9s %9s %9s" scene sinks min_ps max_ps mean_ps skew_ps]
set flat_figures {}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  if {![string match func_* $scene]} {
    continue
  }
  set_scene $scene
  set top {}
  set cfg {}
  foreach pin $register_pins {
    set arrival [pin_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend top $arrival
    } else {
      set arrival [pin_arrival $pin $scene cfg_clk]
      if {$arrival ne ""} {
        lappend cfg $arrival
      }
    }
  }
  set srams [lmap pin $sram_pins { pin_arrival $pin $scene }]
  set view [lane_view $scene]
  set lane_low {}
  set lane_high {}
  foreach pin $lane_pins {
    set arrival [pin_arrival $pin $scene]
    if {$arrival eq ""} {
      error "flat clocks: core_clk does not reach [get_full_name $pin] in $scene"
    }
    lassign [liberty_insertion $view core_clk [get_property $pin slew_max_rise]] shortest longest
    lappend lane_low [expr {$arrival + $shortest}]
    lappend lane_high [expr {$arrival + $longest}]
  }
  set rows [list \
    top [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
    cfg_clk [tcl::mathfunc::min {*}$cfg] [tcl::mathfunc::max {*}$cfg] \
      [expr {[tcl::mathop::+ {*}$cfg] / [llength $cfg]}] \
    srams [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
      [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}] \
    partitions [tcl::mathfunc::min {*}$lane_low] [tcl::mathfunc::max {*}$lane_high] \
      [expr {([tcl::mathop::+ {*}$lane_low] + [tcl::mathop::+ {*}$lane_high]) / (2.0 * [llength $lane_low])}]]
  set low [tcl::mathfunc::min {*}[lmap {sinks min max mean} $rows { set min }]]
  set high [tcl::mathfunc::max {*}[lmap {sinks min max mean} $rows { set max }]]
  foreach {sinks min max mean} $rows {
    puts $flat [format "%-12s %-9s %9.1f %9.1f %9.1f %9.1f" $scene $sinks $min $max $mean [expr {$max - $min}]]
  }
  puts $flat [format "%-12s %-9s %9.1f %9.1f %9s %9.1f" $scene flat $low $high - [expr {$high - $low}]]
  dict set flat_figures $scene [dict create skew [expr {$high - $low}] latest $high \
    top [lindex $rows 3] cfg [lindex $rows 7] srams [lindex $rows 11] partitions [lindex $rows 15]]
  puts "flat clocks: $scene, core_clk [format %.1f $low] to [format %.1f $high] ps, skew\
    [format %.1f [expr {$high - $low}]] ps; mean of the top [format %.1f [lindex $rows 3]] ps,\
    of cfg_clk [format %.1f [lindex $rows 7]] ps, of the SRAMs [format %.1f [lindex $rows 11]] ps,\
    of the partitions [format %.1f [lindex $rows 15]] ps"
}
close $flat
set_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
