# ==========================================================================
# flat_design.tcl
# Top and partitions read flat at one corner
# ==========================================================================

set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_DIR)
set lane_build $::env(FLAT_LANE_BUILD)
set top_build $::env(FLAT_TOP_BUILD)
set_thread_count $::env(FLAT_THREADS)

# --------------------------------------------------------------------------
# Libraries of the one corner
# --------------------------------------------------------------------------
# A session holds a single corner, as the partition views do. The SRAMs
# have one view, which serves both corners.
set flat_libs $::env(FLAT_LIBS)
foreach lib $flat_libs {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------
# With no LEF read, rc_lane is linked from its own netlist and every copy
# is flattened into the top.
read_verilog $lane_build/6_final.v
read_verilog $top_build/6_final.v
link_design alunite_rc

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} {
  error "flat design: [llength $lanes] copies of rc_lane in alunite_rc, not 8"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
read_spef $top_build/6_final.spef
foreach lane $lanes {
  read_spef -path $lane $lane_build/6_final.spef
}

# Every driver with a load has parasitics. The drivers left without them
# are outputs that nothing reads, such as the unused carry of an adder.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "flat design: [llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 4]"
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "flat design: drivers with partial parasitics: $annotation"
}
puts "flat design: [llength [get_cells -hierarchical *]] cells at $corner,\
  $unannotated unloaded drivers without parasitics"
