# ==========================================================================
# top_image.tcl
# Picture of the placed or routed top without its power mesh
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The M5 to M9 mesh covers the whole die and hides the cells, so the
# supply wires are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -width 1200 $::env(IMAGE)
