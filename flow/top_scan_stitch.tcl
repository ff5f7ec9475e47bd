# ==========================================================================
# top_scan_stitch.tcl
# Stitches the top's own scan chains by location
# ==========================================================================

# Every scan flop of the top shifts on scan_clk through the core clock mux,
# the cfg_clk gate being held open in test, so the top's flops form one
# shift domain. They are cut by x into SCAN_CHAINS slices of equal count,
# one chain each, from scan_in[SCAN_FIRST_CHAIN] onwards. The scan ports lie
# on the south edge and are timed against core_clk in functional mode, so
# each chain runs north through the west half of its slice and back south
# through the east half, and starts and ends near the south edge. Chains 0
# to 15 lie in the partitions.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAINS)

# Net of a port, made if the netlist left the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops in serpentine order over bands of the core, north or south
proc serpentine {flops direction band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction eq "north" ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# --------------------------------------------------------------------------
# Flops by chain
# --------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $inst]
  }
}
set count [llength $flops]
if {$count < 2 * $chain_count} {
  error "scan: $count scan flops for $chain_count chains"
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]

set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $count)}]
set band [expr {max(2.0 * $pitch, 1.08 * $units)}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $flops [expr {$chain * $count / $chain_count}] \
    [expr {($chain + 1) * $count / $chain_count - 1}]]
  set half [expr {[llength $slice] / 2}]
  lappend chains [concat \
    [serpentine [lrange $slice 0 [expr {$half - 1}]] north $band] \
    [serpentine [lrange $slice $half end] south $band]]
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
set report [open $::env(BUILD)/reports/3_place_scan_chains.rpt w]
set scan_out_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_chain + $chain}]
  set members [lindex $chains $chain]

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties the top's scan outputs low; the tie cell gives way to a
  # buffer from the last flop of the chain. The buffer is held at that flop
  # through the next placement, or the long wire to the scan_out pin pulls
  # the flop away from its own logic.
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan: scan_out\[$index\] is read inside the design"
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_BUFFER)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend scan_out_buffers $buffer

  puts "scan: chain $index, [llength $members] flops"
  foreach inst $members {
    puts $report "$index [$inst getName]"
  }
}
close $report
