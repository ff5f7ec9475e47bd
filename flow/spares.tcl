# ==========================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ==========================================================================

# Sourced by the placement scripts after global placement, when the level
# names its spare plan. Each group holds one of every cell in SPARE_CELLS
# and a tie cell that holds all of the group's inputs low. Groups stand on a
# grid over the placed cells and beside the units that SPARE_UNITS names.

set block [ord::get_db_block]
set db    [ord::get_db]
set units [[$block getTech] getDbUnitsPerMicron]

set spare_tie_master [lindex $::env(TIE_LOW) 0]
set spare_tie_pin    [lindex $::env(TIE_LOW) 1]

# --------------------------------------------------------------------------
# Places of the groups
# --------------------------------------------------------------------------
set standard_cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lappend standard_cells $inst
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend registers $inst
  }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Grid: one group at the median place of the cells in each bin that holds
# at least a tenth of a bin's share of them.
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns rows
set bin_width  [expr {([$core xMax] - [$core xMin]) / $columns}]
set bin_height [expr {([$core yMax] - [$core yMin]) / $rows}]
foreach inst $standard_cells {
  lassign [cell_centre $inst] x y
  set column [expr {min($columns - 1, ($x - [$core xMin]) / $bin_width)}]
  set row    [expr {min($rows - 1, ($y - [$core yMin]) / $bin_height)}]
  lappend bin_x($column,$row) $x
  lappend bin_y($column,$row) $y
}
set least [expr {[llength $standard_cells] / ($columns * $rows * 10)}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists bin_x($column,$row)] && [llength $bin_x($column,$row)] > $least} {
      lappend places [list grid [median $bin_x($column,$row)] [median $bin_y($column,$row)]]
    }
  }
}

# Units: each unit's registers are sorted along the longer side of their
# bounding box and cut into as many runs as it gets groups, and each group
# stands at the median of one run. Along x alone, a unit that runs up the
# spine got all its groups in one row.
foreach {unit count} $::env(SPARE_UNITS) {
  set members {}
  foreach inst $registers {
    if {[string match $unit.* [$inst getName]]} {
      lappend members [concat [cell_centre $inst] [list $inst]]
    }
  }
  if {[llength $members] < $count} {
    error "spares: $unit has [llength $members] registers for $count groups"
  }
  set along_x [lmap member $members { lindex $member 0 }]
  set along_y [lmap member $members { lindex $member 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$along_x] - [tcl::mathfunc::min {*}$along_x]}]
  set height [expr {[tcl::mathfunc::max {*}$along_y] - [tcl::mathfunc::min {*}$along_y]}]
  set members [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set run [expr {[llength $members] / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $members [expr {$index * $run}] [expr {($index + 1) * $run - 1}]]
    lappend places [list $unit [median [lmap member $slice { lindex $member 0 }]] \
                      [median [lmap member $slice { lindex $member 1 }]]]
  }
}

# --------------------------------------------------------------------------
# Clock of the spare flops
# --------------------------------------------------------------------------
# A spare flop takes the clock of the nearest register on a clock net with
# at least SPARE_CLOCK_SINKS sinks, so it joins that tree when it is built.
# Gated and synchronizer clocks are left out that way.
set clock_sinks [dict create]
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    dict incr clock_sinks [$net getName]
  }
}
set clock_registers {}
foreach inst $registers {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict get $clock_sinks [$net getName]] >= $::env(SPARE_CLOCK_SINKS)} {
    lappend clock_registers [concat [cell_centre $inst] [list $net]]
  }
}

proc nearest_clock {x y} {
  set best ""
  set best_distance 0
  foreach entry $::clock_registers {
    lassign $entry register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Rows and fixed cells
# --------------------------------------------------------------------------
# A group stands in one row, side by side, as near its place as the row's
# fixed cells allow. It is placed fixed before the incremental placement,
# which then moves the logic around it, and no later step moves it.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by distance from a place, counting the x distance to a row's ends.
# The top's rows are cut at the partitions and SRAMs.
proc rows_near {x y} {
  set ranked {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$x < [$box xMin]} {
      incr distance [expr {[$box xMin] - $x}]
    } elseif {$x > [$box xMax]} {
      incr distance [expr {$x - [$box xMax]}]
    }
    lappend ranked [list $distance $row]
  }
  lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }
}

# Left end of the run of sites nearest x that holds width and overlaps no
# fixed cell, or "" if the row has none
proc free_run {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [$box xMin]
  set high [$box xMax]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set start [expr {$low + max(0, ($x - $width / 2 - $low) / $site) * $site}]
  set steps [expr {($high - $low) / $site + 1}]
  for {set step 0} {$step < $steps} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $low || $candidate + $width > $high} {
        continue
      }
      set clear 1
      foreach fixed $::fixed_boxes {
        lassign $fixed fixed_x_low fixed_y_low fixed_x_high fixed_y_high
        if {$fixed_x_low < $candidate + $width && $fixed_x_high > $candidate &&
            $fixed_y_low < $y_high && $fixed_y_high > $y_low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# Combinational spares and the tie nets are kept from repair. Spare flops
# stay free, since the tree builder refuses a kept sink.
set group 0
set spare_count 0
foreach place $places {
  lassign $place origin x y
  set prefix [format "spare_%02d" $group]

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie]
  [$tie findITerm $spare_tie_pin] connect $tie_net
  set members [list $tie]

  set index 0
  foreach master_name $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin eq "CLK"} {
        $iterm connect [nearest_clock $x $y]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![regexp {^DFF} $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend members $inst
    incr index
  }

  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set left ""
  foreach row [rows_near $x $y] {
    set left [free_run $row $x $width]
    if {$left ne ""} {
      break
    }
  }
  if {$left eq ""} {
    error "spares: no row holds $prefix"
  }
  set bottom [[$row getBBox] yMin]
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
    incr spare_count
  }
  lappend fixed_boxes [list [expr {$left - $width}] $bottom $left [[$row getBBox] yMax]]
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  puts [format "spares: %s at %.3f %.3f um, %s" $prefix [expr {double($left - $width) / $units}] \
          [expr {double($bottom) / $units}] $origin]
  incr group
}
global_connect
puts "spares: $group groups, $spare_count cells"
