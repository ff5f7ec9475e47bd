# ==========================================================================
# views.tcl
# Abstract LEF or one corner's Liberty view
# ==========================================================================

set build $::env(BUILD)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(PNR_THREADS)

read_db $build/6_final.odb

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  return
}

# --------------------------------------------------------------------------
# Libraries of the one corner
# --------------------------------------------------------------------------
# A session holds a single corner. With several loaded, every view took the
# slow corner's clock to output, which hides hold misses at the top.
switch $corner {
  slow    { set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] }
  typical { set libs [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] }
  fast    { set libs [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] }
  default { error "views: no corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Constraints without driving cells
# --------------------------------------------------------------------------
# The model would count a port's driving cell into every arc, and the top
# adds its own driver again. The functional constraints are read from a copy
# without the set_driving_cell lines.
set source [open $::env(SDC_FUNC)]
set copy [open $build/views/${design}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $build/views/${design}_$corner.sdc
read_spef $build/6_final.spef

# --------------------------------------------------------------------------
# Liberty view
# --------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
