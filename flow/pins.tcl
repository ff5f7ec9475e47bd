# ==========================================================================
# pins.tcl
# Places groups of ports along an edge, on tracks
# ==========================================================================

# Ports matching the patterns, in bus order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# Spreads the ports evenly over the tracks of the layer between two
# positions along the edge, in microns.
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {min($from, $to) * $units}]
  set high [expr {max($from, $to) * $units}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  if {$from > $to} {
    set usable [lreverse $usable]
  }

  set count [llength $names]
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} {
    error "pins: $count ports need [expr {2 * $count}] tracks of $layer on the $edge edge, [llength $usable] are free"
  }

  set index [expr {$step / 2}]
  foreach name $names {
    set along [expr {[lindex $usable $index] / double($units)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($units)}]] }
      south { set location [list $along [expr {[$die yMin] / double($units)}]] }
      east  { set location [list [expr {[$die xMax] / double($units)}] $along] }
      west  { set location [list [expr {[$die xMin] / double($units)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index $step
  }
}

# Every signal port has a place
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "pins: [llength $loose] ports have no place, such as [lrange $loose 0 4]"
  }
}
