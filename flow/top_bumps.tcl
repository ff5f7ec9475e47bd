# ==========================================================================
# top_bumps.tcl
# Feed points of the supply bumps, for sign-off
# ==========================================================================

# Each supply pin of the top is a bump: the pieces of M9 strap of its net
# under the pad. The pad holds each piece at its potential along its whole
# length, so feed points are put along the middle of each piece, at most
# FEED_STEP apart. A single point at the centre of a piece would send all of
# a bump's current through the strap beside that point, which the pad does
# not. The points are written as the sources of the sign-off configuration,
# and as a source file that analyze_power_grid reads (-vsrc: x, y, size and
# volts).

set build $::env(BUILD)
read_db $::env(BUMP_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supplies [dict create VDD $::env(SUPPLY_VOLTS) VSS 0.0]
set feed_step $::env(FEED_STEP)

set toml [open $build/bumps.toml w]
puts $toml "# Written by flow/top_bumps.tcl from [file tail $::env(BUMP_DB)]"
dict for {net volts} $supplies {
  set entries {}
  set vsrc [open $build/bumps_$net.vsrc w]
  set bumps 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
      set south [expr {[$box yMin] / double($units)}]
      set length [expr {[$box dy] / double($units)}]
      set points [expr {int(ceil($length / $feed_step))}]
      for {set point 0} {$point < $points} {incr point} {
        set y [format %.3f [expr {$south + ($point + 0.5) * $length / $points}]]
        puts $vsrc "$x,$y,1,$volts"
        lappend entries "\[\"[[$box getTechLayer] getName]\", $x, $y\]"
      }
    }
    incr bumps
  }
  close $vsrc
  if {!$bumps} {
    error "bumps: $net has no bump"
  }

  set lines {}
  for {set first 0} {$first < [llength $entries]} {incr first 4} {
    lappend lines [join [lrange $entries $first [expr {$first + 3}]] ", "]
  }
  puts $toml "sources.$net = \[\n  [join $lines ",\n  "],\n\]"
  puts "bumps: $net $bumps bumps, [llength $entries] feed points"
}
close $toml
