# ==========================================================================
# top_place.tcl
# Placement of the top around its partitions and SRAMs
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/2_floorplan.odb
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REPAIR_SETTINGS_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $build/2_floorplan_size.tcl

# Cell that drives the net on a pin
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        return [$candidate getInst]
      }
    }
  }
  error "place: nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a port's pin in database units
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a cell on the free sites nearest to a point, in the row nearest to
# it, and fixes it there.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x + 2000 || [$box xMax] < $x - 2000} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {[$box xMin] + (max($x - [$box xMin], 0) / $site) * $site}]
  for {set step 0} {$step < [$box dx] / $site} {incr step} {
    foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other [$block getInsts] {
        set placed [$other getBBox]
        if {[$other isPlaced] && [$placed yMin] < [$box yMax] && [$placed yMax] > [$box yMin] &&
            [$placed xMin] < $left + $width && [$placed xMax] > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "place: no free sites for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# --------------------------------------------------------------------------
# Clock muxes at their pins
# --------------------------------------------------------------------------
# The mux of lane k sits beside laneK_clk on the west edge, so that the lane
# clock leaves the mux with its data. The core mux sits below core_clk on
# the north edge, at the head of the trunk down the spine.
foreach lane {0 1 2 3 4 5 6 7} {
  set mux [driver_of [[$block findInst u_lane$lane] findITerm lane_clk]]
  set select [driver_of [$mux findITerm A2]]
  lassign [port_location lane${lane}_clk] x y
  place_at $mux $x $y
  place_at $select $x $y
}

set mux [driver_of [[$block findInst u_lane0] findITerm core_clk]]
set select [driver_of [$mux findITerm A2]]
lassign [port_location core_clk] x y
place_at $mux $x $y
place_at $select $x $y

# --------------------------------------------------------------------------
# Margin regions
# --------------------------------------------------------------------------
# The transmit write logic belongs to the north margin and the AXI, sweep
# and profile store logic to the south margin. Left free, the placer packs them
# into the centre strip, whose rows the window readout needs. Each margin
# region spans the spine and half a partition either side, and stops short
# of the lane and output bands beside the partition rows. The registers
# carry their unit's name and are held in the region; their logic follows.
proc margin_region {name units box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::units)} }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match $unit.* [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "place: $members cells of $units held in the $name region"
}

set lane_width  [dict get $top_plan lane_width]
set lane_height [dict get $top_plan lane_height]
set channel     [dict get $top_plan channel]
set row_y       [dict get $top_plan row_y]
lassign $die_area die_x die_y die_width die_height
set west [expr {[dict get $top_plan spine_west] - $lane_width / 2}]
set east [expr {[dict get $top_plan spine_east] + $lane_width / 2}]

margin_region north_margin $::env(NORTH_MARGIN_UNITS) [list $west \
  [expr {[lindex $row_y 0] + $lane_height + $channel}] $east $die_height]
margin_region south_margin $::env(SOUTH_MARGIN_UNITS) [list $west \
  $die_y $east [expr {[lindex $row_y end] - $channel}]]

# --------------------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# Spare cells
if {$::env(SPARE_CELLS) ne ""} {
  source flow/spares.tcl
}

source flow/top_scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

foreach buffer $scan_out_buffers {
  $buffer setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The fanout limit makes repair_design build a buffer tree for scan_en and
# test_mode, which reach every flop and partition.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set_max_fanout $::env(MAX_FANOUT) [current_design]
source flow/test_mode_tree.tcl

# buffer_ports leaves test_mode out, since the constraints hold it by case
# analysis, and the tree's repair can leave logic on the port's own net: in
# the 1.0 GHz top of the flag clear pass the port drove the cfg_clk gate's
# test enable, an AO21 and an OR2 beside the tree's root inverter, which
# sign-off's port buffer check refuses. Such loads get a port buffer of
# their own, kept through the later repairs. Where every load is a buffer
# or an inverter, nothing changes.
set port_logic_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets test_mode] -filter "direction == input"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(BUF|INV)} $ref]} {
    lappend port_logic_pins $pin
  }
}
if {[llength $port_logic_pins]} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net test_mode \
    -load_pins $port_logic_pins -buffer_name test_mode_port_buffer
  set port_buffer_net [get_nets -of_objects [lindex $port_logic_pins 0]]
  set port_buffer [get_cells -of_objects [get_pins -of_objects $port_buffer_net -filter "direction == output"]]
  set_dont_touch $port_buffer
  puts "test_mode port: [llength $port_logic_pins] logic loads behind [get_full_name $port_buffer]"
} else {
  puts "test_mode port: every load is a buffer or an inverter"
}

# At six windows setup repair on placement took out the buffer of an AXI
# address input, and sign-off wants one between every port and its logic,
# so there it removes no buffer.
if {$::env(REPAIR_SETUP)} {
  repair_timing -setup {*}$::env(PLACE_REPAIR_OPTIONS)
}

detailed_placement
improve_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
source flow/timing_check.tcl
source flow/supply_check.tcl

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------
estimate_parasitics -placement
source flow/report.tcl

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $build/3_place.v

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------
# A global route of the placed design judges the channels and the window
# bus. It is not kept.
global_route -verbose -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $build/reports/3_place_groute_setup.rpt
puts "global route: setup WNS [format %.1f [worst_slack -max]] ps,\
  TNS [format %.1f [total_negative_slack -max]] ps"
