# ==========================================================================
# supply_check.tcl
# Stops a stage on an unconnected supply or illegal macro
# ==========================================================================

global_connect

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins are not on a supply net, such as [lrange $open_supplies 0 4]"
}

# Before placement only the grid itself is checked.
set grid_options [expr {[info exists grid_only] && $grid_only ? "-floorplanning" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] {*}$grid_options
  }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set neighbour [$other getBBox]
    if {$other ne $macro &&
        [$box xMin] < [$neighbour xMax] && [$neighbour xMin] < [$box xMax] &&
        [$box yMin] < [$neighbour yMax] && [$neighbour yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}
puts "supply check: every supply pin connected, [llength $macros] macros legal"
