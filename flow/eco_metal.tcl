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
