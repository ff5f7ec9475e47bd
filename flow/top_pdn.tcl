# ==========================================================================
# top_pdn.tcl
# Power grid of the top, M1 to M9
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# The supply enters at bumps on a square grid of BUMP_PITCH from the die
# centre, VDD and VSS alternating like a chessboard, so that each net has a
# bump every BUMP_PITCH along both diagonals. The supply pins of the top are
# the pieces of M9 strap of each net under a bump's pad. M9 straps of one
# net repeat every 8 um, so a 16 um pad covers two of them. The grid tool
# centres the VSS strap of each pair on the offset and the VDD strap half a
# pitch east of it, and cuts a strap wherever a pin of the other net lies.
set m9_width  1.800
set m9_pitch  8.000
set m9_offset 1.200

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set m9 [[[ord::get_db] getTech] findLayer M9]
set pitch [expr {round($::env(BUMP_PITCH) * $units)}]
set pad [expr {round($::env(BUMP_PAD) * $units)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set columns [expr {([$die dx] - $pad) / $pitch / 2}]
set rows [expr {([$die dy] - $pad) / $pitch / 2}]

foreach net {VDD VSS} first [list [expr {$m9_offset + $m9_pitch / 2}] $m9_offset] {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set strap_west [expr {[$core xMin] + round($first * $units) - round($m9_width * $units) / 2}]
  set strap_pitch [expr {round($m9_pitch * $units)}]
  set strap_width [expr {round($m9_width * $units)}]

  # The M8 straps share the M9 pitch and offsets, and the grid tool ends a
  # net's M9 strap at its last via to M8, which it puts under no pin. A pad
  # of the outer bump rows is cut back half a pitch short of the net's
  # outermost M8 straps, so that those vias stay and hold the strap.
  set strap_south [expr {[$core yMin] + round($first * $units) - $strap_width / 2}]
  set strap_north [expr {$strap_south + (([$core yMax] - $strap_south - $strap_width) / $strap_pitch) * $strap_pitch \
    + $strap_width}]
  set strap_south [expr {$strap_south + $strap_pitch / 2}]
  set strap_north [expr {$strap_north - $strap_pitch / 2}]
  set bumps 0
  for {set column [expr {-$columns}]} {$column <= $columns} {incr column} {
    for {set row [expr {-$rows}]} {$row <= $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net eq "VDD")} {
        continue
      }
      set x [expr {$centre_x + $column * $pitch}]
      set y [expr {$centre_y + $row * $pitch}]
      set bpin [odb::dbBPin_create $bterm]
      set straps 0
      for {set left $strap_west} {$left + $strap_width <= [$core xMax]} {incr left $strap_pitch} {
        if {abs($left + $strap_width / 2 - $x) <= $pad / 2} {
          odb::dbBox_create $bpin $m9 $left [expr {max($y - $pad / 2, $strap_south)}] \
            [expr {$left + $strap_width}] [expr {min($y + $pad / 2, $strap_north)}]
          incr straps
        }
      }
      if {!$straps} {
        error "top pdn: the $net bump at [expr {$x / double($units)}]\
          [expr {$y / double($units)}] has no $net strap under it"
      }
      $bpin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "top pdn: $bumps $net bumps"
}

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# Rails and the M5 and M6 straps serve the top's own rows and the SRAMs, and
# stop at the partitions, which use M1 to M6. M7 crosses everything and takes
# the partitions' M6 pins. M8 and M9 carry only power.
#
# Sign-off draws each partition's current from the middle of its M6 pins, so
# M7 runs at the M6 pitch, and M8 and M9 are near the widest that the kit
# allows (2 um), since those thin layers carry the current from the bumps.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300

# The rows of the spine's centre strip end at the halo of the east SRAM
# column, and the regular strap pair there falls on the halo, beyond the
# rails' ends. At 1.1 GHz the clock root buffers at those row ends dropped
# 2.2% on VSS through 5 um of rail, so that grade adds a strap pair just
# inside the rows' east end.
if {$::env(TOP_EDGE_STRAP)} {
  set strip_east [$core xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $centre_x && [$box xMax] > $centre_x && [$box xMax] < $strip_east} {
      set strip_east [$box xMax]
    }
  }
  set edge_offset [expr {($strip_east - [$core xMin]) / double($units) - 0.500}]
  add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -nets {VDD VSS} -pitch 5.400 \
    -number_of_straps 1 -offset $edge_offset
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 1.500
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.320 -pitch  5.400 -offset 2.700
add_pdn_stripe -grid top -layer M8 -width 1.800 -spacing 2.200 -pitch  8.000 -offset 1.200
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

# The default via arrays on V6 and V8 break the cut spacing rules of the
# kit, so their cut pitch is set.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.340 0.080}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
define_pdn_grid -name partition -macro -cells rc_lane -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.340 0.080}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
# The fakeram supply pins are M4 bars across the macro, reached from the M5
# straps of the core grid, which run over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
