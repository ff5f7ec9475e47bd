# ==========================================================================
# image.tcl
# Picture of a placed or routed design
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 1200 $::env(IMAGE)
