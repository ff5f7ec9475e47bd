# ==========================================================================
# test_mode_tree.tcl
# Buffer tree of test_mode, kept through the later repairs
# ==========================================================================

# Sign-off reads the slew of test_mode, which case analysis holds constant
# in both modes. Repair would leave its net alone, and the sizing of later
# stages shrank the tree that placement had built, to 567 ps of slew against
# 320. The tree is repaired with the case lifted, on wires estimated from
# the extraction rules, and then kept as it is.
source $::env(ESTIMATES_TCL)
estimate_parasitics -placement
# The tree is static and takes no SLVT cell. Offered SLVT, repair chose
# small inverters that met the slew on estimated wires and drove 340 ps once
# routed.
set slvt_cells [get_lib_cells -quiet *_ASAP7_75t_SL]
if {[llength $slvt_cells]} {
  set_dont_use $slvt_cells
}
# In the six-window top an INVx2 of the tree reached 278 um of routed wire
# to the west edge's lane clock muxes, at 330 ps, where the estimate had met
# the slew with the margin. A level that sets TEST_MODE_MAX_WIRE has the
# repair cut wires at that length too.
unset_case_analysis [get_ports test_mode]
set tree_options {}
if {$::env(TEST_MODE_SLEW_MARGIN) > 0} {
  lappend tree_options -slew_margin $::env(TEST_MODE_SLEW_MARGIN)
}
if {[info exists ::env(TEST_MODE_MAX_WIRE)] && $::env(TEST_MODE_MAX_WIRE) ne ""} {
  lappend tree_options -max_wire_length $::env(TEST_MODE_MAX_WIRE)
}
repair_design {*}$tree_options
set_case_analysis 0 [get_ports test_mode]
# Lifting the bar on SLVT also lifted it on the cells that the dont-use list
# bars in every threshold voltage, so the list is applied again.
if {[llength $slvt_cells]} {
  unset_dont_use $slvt_cells
  set_dont_use $::env(DONT_USE_CELLS)
}

set tree_cells {}
set pending [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend tree_cells [$inst getName]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [get_cells $tree_cells]
puts "test_mode tree: [llength $tree_cells] buffers and inverters kept"
