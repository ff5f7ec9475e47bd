# ==========================================================================
# scan_stitch.tcl
# Stitches the scan chains by location
# ==========================================================================

# Chain c holds the scan flops of clock port c of SCAN_CLOCKS, between
# scan_in[c] and scan_out[c]. Flops are taken in a serpentine over bands of
# the core, so each link is short. A chain never crosses clocks, so it needs
# no lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Clock port that reaches a clock pin, through buffers, gates and muxes
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Flops by chain
# --------------------------------------------------------------------------
set chains {}
foreach clock $::env(SCAN_CLOCKS) {
  dict set chains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend chains $clock $inst
}

# --------------------------------------------------------------------------
# Order and links
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set report [open $::env(BUILD)/reports/3_place_scan_chains.rpt w]
set index 0
foreach clock $::env(SCAN_CLOCKS) {
  set flops [dict get $chains $clock]
  set count [llength $flops]
  if {!$count} {
    error "scan: no scan flops on $clock"
  }

  # Bands about as high as the mean distance between flops, times two
  set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $count)}]
  set band [expr {max(2.0 * $pitch, 1.08 * $units)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. Its tie cell gives way to a buffer from the
  # last flop of the chain.
  set out_net [$scan_out getNet]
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
  lassign [[lindex $ordered end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan: chain $index on $clock, $count flops"
  foreach inst $ordered {
    puts $report "$index $clock [$inst getName]"
  }
  incr index
}
close $report
