# ==========================================================================
# top_macros.tcl
# Partitions and SRAMs of the top, placed by query
# ==========================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $die_area die_x die_y die_width die_height

# Instances of a master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "top macros: no instance of $master"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Keep-out around a macro, in microns on its west, south, east and north
# sides: no rows, so no cells. The instance halo holds the margins, not a
# box.
proc keep_out {inst west south east north} {
  odb::dbBox_create $inst {*}[lmap margin [list $west $south $east $north] {
    expr {round($margin * $::units)}
  }]
}

# Puts a partition at a place and orientation, then moves it by less than a
# track so that its pins on a vertical layer lie on the top's tracks of
# that layer. A mirrored copy needs this, since the partition's own tracks
# do not mirror onto the top's.
proc place_partition {inst x y orientation layer} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer shape
      if {$shape_layer eq $tech_layer} {
        set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set nearest [lindex [lsort -integer -index 1 [lmap track [$tracks getGridX] {
          list $track [expr {abs($track - $pin_x)}]
        }]] 0 0]
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $nearest - $pin_x}] $bottom
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "top macros: [$inst getName] has no pin on $layer"
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# u_lane0 to u_lane3 fill the west column from north to south, u_lane4 to
# u_lane7 the east column, mirrored so that both turn their window bus edge
# to the spine. The partitions reach the die edge, beyond the core, so they
# are placed directly rather than by the macro placer.
set row_y [dict get $top_plan row_y]
set lanes [instances_of rc_lane]
foreach inst $lanes {
  if {![regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
    error "top macros: partition [$inst getName] is not one of u_lane0 to u_lane7"
  }
  set y [lindex $row_y [expr {$lane % 4}]]
  if {$lane < 4} {
    place_partition $inst $die_x $y R0 M3
  } else {
    place_partition $inst [dict get $top_plan spine_east] $y MY M3
  }
  set box [$inst getBBox]
  puts "top macros: [$inst getName] at [microns [$box xMin]] [microns [$box yMin]]\
    [$inst getOrient]"
}

# --------------------------------------------------------------------------
# SRAM columns
# --------------------------------------------------------------------------
# Row r of the columns holds the two banks of history copy r, bank 0 west
# and bank 1 east: the window copies from the north end, then the probe
# copy. The profile banks close the columns at the south end, next to the
# sweep and AXI logic. The pins of the fakeram lie on its west edge, so the
# west column is mirrored to face the centre.
set history {}
set probe {}
# Synthesis keeps the hierarchy in the names, with escaped brackets.
foreach inst [instances_of fakeram_256x64] {
  set name [$inst getName]
  if {[regexp {g_window\\?\[(\d+)\\?\]\.u_readout\.u_bank(\d)\.} $name -> copy bank]} {
    dict set history $copy $bank $inst
  } elseif {[regexp {u_probe_readout\.u_bank(\d)\.} $name -> bank]} {
    dict set probe $bank $inst
  } else {
    error "top macros: $name is no history bank"
  }
}
dict set history [dict size $history] $probe

set profile {}
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {u_profile_store\.u_bank(\d)\.} [$inst getName] -> bank]} {
    error "top macros: [$inst getName] is no profile bank"
  }
  dict set profile $bank $inst
}

set copies [dict size $history]
set history_height [[[dict get $history 0 0] getMaster] getHeight]
set profile_height [[[dict get $profile 0] getMaster] getHeight]
set sram_width [[[dict get $profile 0] getMaster] getWidth]

# Rows of a column stand SRAM_GAP apart. Abutted, the bottom pin of one
# SRAM lies too near the top of the one below for a wire to reach it.
set gap [expr {round($::env(SRAM_GAP) * $units)}]
set column_height [expr {$copies * ($history_height + $gap) + $profile_height}]

# The columns stand in the middle of the die, on the M4 pitch so that every
# SRAM pin lies on a track.
set pitch [expr {round(0.048 * $units)}]
set column_south [expr {((round($die_height * $units) - $column_height) / 2 / $pitch) * $pitch}]
set column_west [expr {round(([dict get $top_plan spine_west] + [dict get $top_plan outer]) * $units)}]
set column_east [expr {round(([dict get $top_plan spine_east] - [dict get $top_plan outer]) * $units) - $sram_width}]

proc place_bank {inst x y} {
  set orientation [expr {$x < $::column_east ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

set y $column_south
foreach bank {0 1} x [list $column_west $column_east] {
  place_bank [dict get $profile $bank] $x $y
}
set y [expr {$y + $profile_height + $gap}]
for {set copy [expr {$copies - 1}]} {$copy >= 0} {incr copy -1} {
  foreach bank {0 1} x [list $column_west $column_east] {
    place_bank [dict get $history $copy $bank] $x $y
  }
  set y [expr {$y + $history_height + $gap}]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# The column ends take the wider keep-out. West and east the keep-out is
# the same on both sides of an SRAM, since the row cut reads the halo of a
# mirrored SRAM mirrored, against the DEF, and a wider halo on the pin side
# alone would land on the outer side of the west column. Partition pins are
# reached on M3 and M4 right at the outline.
set lane_keep_out $::env(LANE_KEEP_OUT)
set sram_keep_out $::env(SRAM_KEEP_OUT)
foreach inst $lanes {
  keep_out $inst $lane_keep_out $lane_keep_out $lane_keep_out $lane_keep_out
}
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram_256x128]] {
  keep_out $inst $lane_keep_out $sram_keep_out $lane_keep_out $sram_keep_out
}

puts "top macros: [llength $lanes] partitions, [expr {2 * $copies}] history and\
  [dict size $profile] profile banks, columns [format %.3f [microns $column_south]] to\
  [format %.3f [microns [expr {$column_south + $column_height}]]] um"
