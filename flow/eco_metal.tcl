# ==========================================================================
# eco_metal.tcl
# Metal-only change: spare cells rewired, changed nets rerouted
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $::env(START)
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(SET_RC_TCL)
source $::env(ESTIMATES_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $build/eco_edits.tcl

set start_cells [llength [$block getInsts]]
set kept_nets {}
set hold_nets 0

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Every edit moves one pin of a placed cell to another net. Cells, fill and
# the wires of every other net stay as they are.
global_route -start_incremental

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists in the base"
  }
  odb::dbNet_create $block $name
}

# The spares and their tie nets are kept from repair in the base, which
# also bars a pin move. Once a spare carries logic it is an ordinary cell of
# the design.
foreach edit $eco_connects {
  set inst [$block findInst [lindex $edit 0]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept_nets $net
      }
    }
  }
}

set touched_nets {}
foreach edit $eco_connects {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the base"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name or net $net_name"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend touched_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net_name
  puts "eco: $inst_name/$pin_name to $net_name"
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -or_seed $::env(ROUTE_SEED)

# --------------------------------------------------------------------------
# Hold of the changed registers
# --------------------------------------------------------------------------
# A reused net can reach a changed register sooner than the logic that it
# replaces, ahead of the base's hold padding. A free spare buffer, or a pair
# of spare inverters, then goes in front of the spare input on the short
# path, one stage a round, until hold meets the margin on extracted wires.
set changed_registers {}
foreach edit $eco_connects {
  if {[lindex $edit 1] eq "D"} {
    lappend changed_registers [lindex $edit 0]
  }
}
set used_spares [lsort -unique [lmap edit $eco_connects { lindex $edit 0 }]]

proc extracted_timing {build} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/6_eco_round.spef
  read_spef $build/6_eco_round.spef
}

proc worst_hold {registers} {
  set worst ""
  foreach name $registers {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]/D]
    foreach path [find_timing_paths -to $pin -path_delay min -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
  }
  return $worst
}

# A spare is free while every input is on its group's tie net and its output
# drives nothing.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Free buffer, or two free inverters of one group, nearest a place
proc nearest_delay {x y} {
  set ranked {}
  set inverters [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {[string match BUF* $master]} {
      lappend ranked [list $distance [list $inst]]
    } elseif {[string match INV* $master]} {
      dict lappend inverters [join [lrange [split [$inst getName] _] 0 1] _] [list $distance $inst]
    }
  }
  dict for {group pair} $inverters {
    if {[llength $pair] >= 2} {
      lappend ranked [list [lindex $pair 0 0] [list [lindex $pair 0 1] [lindex $pair 1 1]]]
    }
  }
  if {![llength $ranked]} {
    error "eco: no free spare buffer or inverter pair is left"
  }
  lindex [lsort -integer -index 0 $ranked] 0 1
}

extracted_timing $build
set hold_rounds 0
while {1} {
  set path [worst_hold $changed_registers]
  if {$path eq "" || [get_property $path slack] >= $::env(HOLD_MARGIN)} {
    break
  }
  if {[incr hold_rounds] > $::env(ECO_HOLD_ROUNDS)} {
    puts "eco: hold of [get_full_name [get_property $path endpoint]] stays at [get_property $path slack] ps"
    break
  }

  # The spare input that the short path enters
  set entry ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set inst_name [file dirname $pin_name]
    if {$inst_name in $used_spares && [get_property [get_property $point pin] direction] eq "input"} {
      set entry $pin_name
      break
    }
  }
  if {$entry eq ""} {
    puts "eco: the worst hold path to [get_full_name [get_property $path endpoint]] enters no spare"
    break
  }

  set inst [$block findInst [file dirname $entry]]
  set iterm [$inst findITerm [file tail $entry]]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set stage [nearest_delay $x $y]
  puts "eco: hold [get_property $path slack] ps at $entry, [llength $stage] spare cells added in front"

  # The extracted parasitics would not follow the new pins.
  estimate_parasitics -placement
  global_route -start_incremental
  set round_nets {}
  set feed $net
  foreach delay $stage {
    $delay setDoNotTouch 0
    set output [odb::dbNet_create $block eco2_hold_[incr hold_nets]]
    foreach pin [$delay getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
        continue
      }
      set pin_net [$pin getNet]
      if {$pin_net ne "NULL"} {
        $pin_net setDoNotTouch 0
        lappend round_nets [$pin_net getName]
        lappend kept_nets $pin_net
        $pin disconnect
      }
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output
      }
    }
    lappend round_nets [$feed getName] [$output getName]
    lappend used_spares [$delay getName]
    set feed $output
  }
  $iterm disconnect
  $iterm connect $feed
  set touched_nets [concat $touched_nets $round_nets]
  foreach name [lsort -unique $round_nets] {
    set touched [$block findNet $name]
    if {[$touched getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched getWire]
    }
  }
  foreach kept [lsort -unique $kept_nets] {
    $kept setDoNotTouch 1
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -or_seed $::env(ROUTE_SEED)
  extracted_timing $build
}
set rerouted [lsort -unique [concat $rerouted $touched_nets]]

if {[llength [$block getInsts]] != $start_cells} {
  error "eco: the cell count moved from $start_cells to [llength [$block getInsts]]"
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# The checks time the design on estimated wires. The reports that follow
# read the extracted ones.
check_placement -verbose
estimate_parasitics -placement
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Record of the change
# --------------------------------------------------------------------------
set record [open $build/reports/6_eco_changes.rpt w]
puts $record "cells added    0"
puts $record "cells removed  0"
puts $record "pins moved     [llength $eco_connects]"
puts $record "nets created   [llength $eco_nets]"
puts $record "hold rounds    $hold_rounds"
puts $record "nets rerouted  [llength $rerouted]"
puts $record "\nrerouted"
foreach name $rerouted {
  puts $record "  $name"
}
close $record

# --------------------------------------------------------------------------
# Database, layout and netlist
# --------------------------------------------------------------------------
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat [list $::env(TAP_CELL)] $::env(FILL_CELLS)] $build/6_final.v

# --------------------------------------------------------------------------
# Parasitics and reports
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef

source flow/clock_report.tcl
source flow/report.tcl

# --------------------------------------------------------------------------
# Changed endpoints
# --------------------------------------------------------------------------
# Setup and hold of every register whose data pin moved, on the extracted
# wires, since no spare can win back a miss there.
set endpoint_report [open $build/reports/6_eco_endpoints.rpt w]
close $endpoint_report
foreach edit $eco_connects {
  lassign $edit inst_name pin_name
  if {$pin_name eq "D"} {
    report_checks -to [get_pins [string map {[ \\[ ] \\]} $inst_name]/D] -path_delay min_max \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $build/reports/6_eco_endpoints.rpt
  }
}
