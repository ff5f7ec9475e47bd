# ==========================================================================
# top_floorplan.tcl
# Die of the top from the partition outline
# ==========================================================================

set build $::env(BUILD)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Outline of a master in database units
proc outline {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top floorplan: no LEF view of $name"
  }
  return [list [$master getWidth] [$master getHeight]]
}

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------
# Widths step by 0.432 um (8 sites, 9 M5 tracks) and heights by two rows, as
# in the partition, so that both columns and every row keep sites, tracks
# and rail order. Partition rows also step by 2.16 um (8 rows, 45 M4 tracks),
# which puts the partition pins on the top's M4 tracks.
set width_step  [dbu 0.432]
set height_step [dbu 0.540]
set row_step    [dbu 2.160]

# The core stops one row short of the die north and south, and 0.432 um
# short west and east, so that no rail or strap of the grid reaches the die
# edge; the supply enters only at the bumps.
set row_height  [dbu 0.270]
set core_inset  $width_step

# --------------------------------------------------------------------------
# Outlines
# --------------------------------------------------------------------------
lassign [outline rc_lane] lane_width lane_height
set sram_width 0
foreach name {fakeram_256x64 fakeram_256x128} {
  lassign [outline $name] width height
  set sram_width [expr {max($sram_width, $width)}]
}

# --------------------------------------------------------------------------
# Spine and die
# --------------------------------------------------------------------------
# The spine holds two SRAM columns around the centre strip, and an outer
# strip on each side for the registers and repeaters at the partition pins.
set centre [dbu $::env(SPINE_CENTRE)]
set outer  [dbu $::env(SPINE_OUTER)]
set spine  [snap_up [expr {2 * $outer + 2 * $sram_width + $centre}] $width_step]
set centre [expr {$spine - 2 * $outer - 2 * $sram_width}]

set die_width  [expr {2 * $lane_width + $spine}]
set die_height [snap_up [expr {round($::env(TOP_ASPECT) * $die_width)}] $height_step]

# --------------------------------------------------------------------------
# Partition rows
# --------------------------------------------------------------------------
# The channel is the widest under CHANNEL_HEIGHT that makes the row pitch a
# multiple of row_step, so that every partition row keeps its M4 pins on
# the top's M4 tracks.
set channel [expr {[snap_down [expr {$lane_height + [dbu $::env(CHANNEL_HEIGHT)]}] $row_step] - $lane_height}]
if {$channel <= 0 || $channel % $height_step} {
  error "top floorplan: no channel under $::env(CHANNEL_HEIGHT) um fits a partition of [microns $lane_height] um"
}
set rows    4
set column  [expr {$rows * $lane_height + ($rows - 1) * $channel}]
set south   [snap_down [expr {($die_height - $column) / 2}] $row_step]
set north   [expr {$die_height - $south - $column}]

# Row 0 is the northern one.
set row_y {}
for {set row 0} {$row < $rows} {incr row} {
  lappend row_y [expr {$south + ($rows - 1 - $row) * ($lane_height + $channel)}]
}

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
set spine_west [expr {$lane_width}]
set spine_east [expr {$lane_width + $spine}]

set file [open $build/2_floorplan_size.tcl w]
puts $file "# Written by flow/top_floorplan.tcl from the outline of rc_lane"
puts $file "set die_area  {0 0 [microns $die_width] [microns $die_height]}"
puts $file "set core_area {[microns $core_inset] [microns $row_height] [microns [expr {$die_width - $core_inset}]]\
  [microns [expr {$die_height - $row_height}]]}"
puts $file "set top_plan {"
foreach {name value} [list \
  lane_width   $lane_width \
  lane_height  $lane_height \
  spine_west   $spine_west \
  spine_east   $spine_east \
  spine        $spine \
  outer        $outer \
  centre       $centre \
  channel      $channel \
  margin_north $north \
  margin_south $south] {
  puts $file [format "  %-12s %s" $name [microns $value]]
}
puts $file "  row_y        {[lmap y $row_y { microns $y }]}"
puts $file "}"
close $file

puts "top floorplan: partition [microns $lane_width] x [microns $lane_height] um"
puts "top floorplan: die [microns $die_width] x [microns $die_height] um,\
  spine [microns $spine] um (centre [microns $centre], outer [microns $outer])"
puts "top floorplan: channels [microns $channel] um, margins [microns $north] north\
  and [microns $south] south"
