# ==========================================================================
# handoff_views.tcl
# One corner's Liberty view of scan shift
# ==========================================================================

set build $::env(BUILD)
set work $::env(HANDOFF_WORK)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(PNR_THREADS)

read_db $build/6_final.odb

# --------------------------------------------------------------------------
# Libraries of the one corner
# --------------------------------------------------------------------------
# One corner a session, as for the functional views. The partition's shift
# views stand in for its functional ones at the top.
switch $corner {
  slow    { set libs [concat $::env(SLOW_LIBS) $::env(SHIFT_MACRO_LIBS)] }
  typical { set libs [concat $::env(TYPICAL_LIBS) $::env(SHIFT_MACRO_LIBS)] }
  fast    { set libs [concat $::env(FAST_LIBS) $::env(SHIFT_MACRO_LIBS)] }
  default { error "handoff views: no corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Shift constraints without driving cells
# --------------------------------------------------------------------------
# The copy leaves out the set_driving_cell lines, as the functional views
# do. The model relates every arc of a clock to the first port of that
# clock, which put the partition's lane_clk inputs against core_clk. A clock
# on several ports (scan_clk on core_clk and lane_clk) is therefore declared
# once a port, each with the same uncertainty.
set source [open $::env(SDC_SHIFT)]
set text [read $source]
close $source

set commands {}
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    lappend commands [string trim $command]
    set command ""
  }
}

set copy [open $work/${design}_shift_$corner.sdc w]
set several_ports {^create_clock\s+(.*-name\s+(\S+).*)\s+\[get_ports\s+\{([^\}]*)\}\]$}
set siblings {}
foreach command $commands {
  if {[string match "set_driving_cell *" $command]} {
    continue
  }
  if {[regexp $several_ports $command -> options name ports] && [llength $ports] > 1} {
    puts $copy "create_clock $options \[get_ports [lindex $ports 0]\]"
    foreach port [lrange $ports 1 end] {
      set sibling ${name}_$port
      regsub -- "-name $name" $options "-name $sibling" sibling_options
      puts $copy "create_clock $sibling_options \[get_ports $port\]"
      dict lappend siblings $name $sibling
    }
    continue
  }
  puts $copy $command
  if {[string match "set_clock_uncertainty *" $command]} {
    dict for {name others} $siblings {
      foreach sibling $others {
        if {[regsub -all "\\m$name\\M" $command $sibling renamed]} {
          puts $copy $renamed
        }
      }
    }
  }
}
close $copy

set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc $work/${design}_shift_$corner.sdc

# --------------------------------------------------------------------------
# Liberty view
# --------------------------------------------------------------------------
write_timing_model -library_name ${design}_shift_$corner -cell_name $design $::env(SHIFT_VIEW)
