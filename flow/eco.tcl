# ==========================================================================
# eco.tcl
# Changed cones into the routed release database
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
set db [ord::get_db]
source $build/eco_cones.tcl

# Masters that end a cone: registers, latches and clock gates
set sequential {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release database"
  }
  return $inst
}

# An input port is read after its buffers, as the release logic reads it,
# so that the port keeps its load and the new cone its hold padding. A net
# whose loads are one buffer and the inverters of a buffer tree is followed
# through the buffer too: the test_mode port drives its tree's root inverter
# and the port buffer of the logic that reads it.
proc buffered_port {net} {
  while {$net ne "NULL"} {
    set buffers {}
    set logic 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers [$load getInst]
      } elseif {![string match INV* $master]} {
        incr logic
      }
    }
    if {$logic || [llength $buffers] != 1} {
      break
    }
    set net [[[lindex $buffers 0] findITerm Y] getNet]
  }
  return $net
}

# Net of a leaf: a register's output or an input port
proc leaf_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net  { set net [$::block findNet $name] }
    pin  { set net [[[find_instance $name] findITerm $pin] getNet] }
    port { set net [buffered_port [[$::block findBTerm $name] getNet]] }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: $reference has no net"
  }
  return $net
}

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# New cones
# --------------------------------------------------------------------------
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master_name"
  }
  lappend new_cells $inst
}

foreach pin $eco_pins {
  set inst [find_instance [lindex $pin 0]]
  [$inst findITerm [lindex $pin 1]] connect [leaf_net [lrange $pin 2 end]]
}

# --------------------------------------------------------------------------
# Registers onto the new cones
# --------------------------------------------------------------------------
set touched_nets {}
set old_nets {}
foreach end $eco_ends {
  set data [[find_instance [lindex $end 0]] findITerm D]
  lappend old_nets [[$data getNet] getName]
  $data disconnect
  $data connect [leaf_net [lrange $end 1 end]]
}

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------
# A gate whose outputs drive nothing is removed, and its input nets are
# looked at again, until no such gate is left. Registers and macros stay.
set removed_cells {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    lappend touched_nets [$net getName]
    continue
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp $sequential [$master getName]]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      set output [$iterm getNet]
      if {[$iterm isOutputSignal] && $output ne "NULL" && [$output getName] ne [$net getName]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
      }
    }
    lappend removed_cells "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
# Each new cell starts at the mean of its placed neighbours, in three sweeps
# so that the inner cells of a cone follow its leaves. Only the new cells
# are then legalized.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_cells $inst
    set start($inst) 1
  }
}
for {set sweep 0} {$sweep < 3} {incr sweep} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement

# --------------------------------------------------------------------------
# Repair of the change
# --------------------------------------------------------------------------
# The release cells and every net that no new cell reaches are kept from
# repair, so that it sizes and buffers only the new cones, on wires
# estimated from their placement. Left free, hold repair buffered 72 ends
# elsewhere that the estimates showed short.
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set cone_nets($net) 1
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![info exists cone_nets($net)] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
# The top's shift constraints set test_mode on the loads of its buffer tree
# as they stood when the constraints were read. A new cell that reads the
# tree takes the same value, else hold repair pads a path from the port that
# sign-off, reading the constraints on the final netlist, holds constant: 73
# hold buffers behind test_mode in ECO 1's top.
if {[llength [info procs tree_loads]]} {
  set_mode shift
  set cased 0
  foreach load [tree_loads [get_nets test_mode] 1] {
    lassign $load pin value gate
    if {!$gate} {
      set_case_analysis $value $pin
      incr cased
    }
  }
  puts "eco: test_mode held at $cased loads of its tree in shift mode"
  set_mode func
}

estimate_parasitics -placement
repair_design
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_OPTIONS)
detailed_placement
foreach inst $start_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists start($inst)]} {
    lappend new_cells $inst
  }
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------
# Every net with a new or lost pin loses its wires, and only those nets are
# routed again.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_connect
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -or_seed $::env(ROUTE_SEED)

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Record of the change
# --------------------------------------------------------------------------
set record [open $build/reports/6_eco_changes.rpt w]
puts $record "cells added    [llength $new_cells]"
puts $record "cells removed  [llength $removed_cells]"
puts $record "nets rerouted  [llength $rerouted]"
puts $record "\nremoved"
foreach cell [lsort $removed_cells] {
  puts $record "  $cell"
}
puts $record "\nrerouted"
foreach name [lsort $rerouted] {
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
