# ==========================================================================
# scan_swap.tcl
# Swaps flops for their scan twins
# ==========================================================================

# The kit's scan flops (SDFH, SDFL) have only QN, as the plain flops that
# synthesis maps to. A master cannot be swapped in place because the pin
# lists differ, so each flop is made again under its own name.

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set skip_patterns $::env(SCAN_SKIP)

set swapped 0
set skipped {}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} {
    continue
  }
  set stay 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $plain]} {
      set stay 1
      dict incr found $pattern
    }
  }
  if {$stay} {
    lappend skipped $plain
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavor]} {
    error "scan: $plain ($master) has no scan twin and is no synchronizer stage"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$twin eq "NULL"} {
    error "scan: no LEF view of SDF${edge}x${drive}_$flavor for $plain"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

foreach pattern $skip_patterns {
  if {![dict exists $found $pattern]} {
    error "scan: no flop matches the synchronizer pattern $pattern"
  }
}

puts "scan: $swapped flops swapped, [llength $skipped] synchronizer stages kept"
foreach name $skipped {
  puts "scan: kept $name"
}

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. It is
# joined to scan_en here, so that every gate is open while the chains
# shift. Gates whose test enable the RTL drives keep it.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr joined
}
puts "scan: $joined clock gate test enables joined to scan_en"
