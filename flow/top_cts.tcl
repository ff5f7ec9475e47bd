# ==========================================================================
# top_cts.tcl
# Core trunk and H-tree, lane clocks, register tree, repair
# ==========================================================================

set build $::env(BUILD)
set_thread_count $::env(PNR_THREADS)

# --------------------------------------------------------------------------
# Database and constraints
# --------------------------------------------------------------------------
read_db $build/3_place.odb
source flow/scenes.tcl
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $build/2_floorplan_size.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 2.7 times the resistance of M5, on
# which the trunks are routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The nets from the scan_clk pin to the clock muxes carry a clock in shift
# mode and are routed as clock nets. Estimated as signal wires, the 400 um
# from the south edge to the core_clk mux came out 170 ps slow at SS, so the
# shift fit below added that much too much delay to the lane clocks.
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: nothing drives [$net getName]"
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A clock buffer at a point in microns, on the site grid, driving a new net.
# The detailed placer moves it to free sites nearby.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set built_cells {}
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::units / $::site_width) * $::site_width}] \
    [expr {round($y * $::units / $::row_height) * $::row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::built_cells $inst
  return $output
}

# One level of the H-tree: a buffer at the middle of the rows it serves, and
# below it either two halves of the rows or the two pins of the last row.
proc h_branch {name input rows x} {
  set middle [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 0 }]] / double([llength $rows])}]
  set output [clock_buffer $name $::env(CTS_ROOT_BUFFER) $input $x $middle]
  if {[llength $rows] == 1} {
    foreach iterm [lindex $rows 0 1] {
      $iterm connect $output
    }
    return
  }
  set half [expr {[llength $rows] / 2}]
  h_branch ${name}_n $output [lrange $rows 0 [expr {$half - 1}]] $x
  h_branch ${name}_s $output [lrange $rows $half end] $x
}

# --------------------------------------------------------------------------
# Core clock sinks
# --------------------------------------------------------------------------
# The root net leaves the core clock mux below core_clk. The partition pins
# go onto the H-tree and the SRAM clock pins wait for the register tree, so
# that the tree builder sees only the top's registers and the cfg_clk gate.
set root [[[$block findInst u_lane0] findITerm core_clk] getNet]
set mux [driver_of $root]
lassign [location_of $mux] mux_x mux_y
set mux_x [expr {$mux_x / double($units)}]
set mux_y [expr {$mux_y / double($units)}]

# An SRAM whose clock the RTL gates (the low-power build) is reached
# through its gate, whose clock pin is treated as the SRAM's.
proc gates_macro {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set partition_pins {}
set sram_pins {}
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "rc_lane"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock] || [gates_macro [$iterm getInst]]} {
    lappend sram_pins $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "clock tree: [llength $partition_pins] partition core_clk pins on [$root getName], not 8"
}
foreach iterm [concat $partition_pins $sram_pins] {
  $iterm disconnect
}

# Partition rows from north to south, each with its west and east pin
set rows {}
foreach iterm $partition_pins {
  lassign [location_of $iterm] x y
  dict lappend rows $y $iterm
}
set rows [lsort -real -decreasing -index 0 [lmap {y pins} $rows { list [expr {$y / double($units)}] $pins }]]
foreach row $rows {
  if {[llength [lindex $row 1]] != 2} {
    error "clock tree: partition row at [lindex $row 0] um has [llength [lindex $row 1]] core_clk pins"
  }
}
set centre_y [expr {([lindex $rows 0 0] + [lindex $rows end 0]) / 2.0}]

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------
# The trunk runs down the spine axis from the mux to the centre of the
# partition pins, with a buffer every TRUNK_STEP at most.
set trunk_step $::env(TRUNK_STEP)
set segments [expr {int(ceil(($mux_y - $centre_y) / $trunk_step))}]
set register_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend register_loads $iterm
    $iterm disconnect
  }
}
set trunk $root
for {set segment 1} {$segment < $segments} {incr segment} {
  set y [expr {$mux_y - $segment * ($mux_y - $centre_y) / $segments}]
  set trunk [clock_buffer core_trunk_$segment $::env(CTS_BUFFERS) $trunk $mux_x $y]
}
set trunk_end $trunk

# --------------------------------------------------------------------------
# H-tree
# --------------------------------------------------------------------------
h_branch core_htree $trunk_end $rows $mux_x

# --------------------------------------------------------------------------
# Register root
# --------------------------------------------------------------------------
# The top's registers and the cfg_clk gate hang on a root beside the H-tree
# root, behind a delay chain that is set below.
set register_net [clock_buffer core_register_root $::env(CTS_ROOT_BUFFER) $trunk_end $mux_x $centre_y]
foreach iterm $register_loads {
  $iterm connect $register_net
}
set register_root [$block findInst core_register_root]
set htree_root [$block findInst core_htree]

# --------------------------------------------------------------------------
# Lane clocks
# --------------------------------------------------------------------------
# Each lane clock runs from its mux at the west edge through the channel
# north of its partition row, beside its data, with a buffer every
# LANE_CLOCK_STEP at most. The east column's clocks cross the spine in the
# same channel.
set channel [dict get $top_plan channel]
foreach lane {0 1 2 3 4 5 6 7} {
  set pin [[$block findInst u_lane$lane] findITerm lane_clk]
  set net [$pin getNet]
  set driver [driver_of $net]
  lassign [location_of $driver] start_x
  lassign [location_of $pin] end_x end_y
  set start_x [expr {$start_x / double($units)}]
  set end_x [expr {$end_x / double($units)}]
  set y [expr {$end_y / double($units) + $channel / 2.0}]
  set segments [expr {int(ceil(($end_x - $start_x) / $::env(LANE_CLOCK_STEP)))}]
  $pin disconnect
  for {set segment 1} {$segment < $segments} {incr segment} {
    set x [expr {$start_x + $segment * ($end_x - $start_x) / $segments}]
    set net [clock_buffer lane${lane}_clock_$segment $::env(CTS_BUFFERS) $net $x $y]
  }
  $pin connect $net
}

detailed_placement
foreach inst $built_cells {
  $inst setPlacementStatus FIRM
}
puts "clock tree: trunk of [expr {[llength [lsearch -all [lmap inst $built_cells { $inst getName }] core_trunk_*]]}]\
  buffers, H-tree to [llength $partition_pins] partition pins, [llength $register_loads] loads on the register root"

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------
set cfg_gate [$block findInst u_clock_reset.u_cfg_gate.u_gate]
set gate_output [[$cfg_gate findITerm GCLK] getNet]

# The tree builder builds below a clock gate only if it is given the gate's
# output, so each gate that synthesis put in is named too.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $cfg_gate && ![gates_macro $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [concat [list [$register_net getName] [$gate_output getName]] $gated_nets] {*}$::env(CTS_OPTIONS)
puts "clock tree: [llength $gated_nets] gated nets below the register root"

# Each SRAM clock pin gets a leaf buffer of its own beside it, driven by the
# net that drives the nearest leaf of the register tree, so that the SRAMs
# are clocked at the level of the registers around them. An SRAM gate takes
# the leaf buffer's place, since its own delay stands in for the buffer's.
set leaves {}
set pending [list $register_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr registers
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
set index 0
foreach iterm $sram_pins {
  set gate [$iterm getInst]
  set pin $iterm
  if {![[$gate getMaster] isBlock]} {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set pin $load
      }
    }
  }
  lassign [location_of $pin] x y
  set best ""
  foreach net $leaves {
    lassign [location_of [driver_of $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set parent [[[[driver_of [lindex $best 1]] getInst] findITerm A] getNet]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [clock_buffer sram_clock_$index $::env(CTS_BUFFERS) $parent \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
  } else {
    # A gate alone broke the slew limit at the 256x128's clock pin, so it
    # drives the leaf buffer. It hangs one level higher, where the arrival
    # makes up for its own delay.
    set upper [[[[driver_of $parent] getInst] findITerm A] getNet]
    if {$upper eq "NULL"} {
      set upper $parent
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    $pin disconnect
    $pin connect [clock_buffer sram_clock_$index $::env(CTS_BUFFERS) $gate_net \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
    $iterm connect $upper
  }
  incr index
}
detailed_placement
puts "clock tree: [llength $sram_pins] SRAM clock pins on leaf buffers of their own, beside\
  [llength $leaves] register leaves"

# --------------------------------------------------------------------------
# Constraints on the tree
# --------------------------------------------------------------------------
# Port budgets count from the mean arrival of the tree, so the constraints
# are read again once it stands.
set ::clock_tree_built 1
if {$port_mean_on_wires} {
  estimate_parasitics -placement
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock gates on the register tree
# --------------------------------------------------------------------------
# The tree builder hangs each gate that synthesis or an SRAM wrapper put in
# on a leaf, so the sinks behind it come later than the ungated registers
# of its clock by the gate and its subtree. Each gate's clock pin moves to
# the net of its own clock's tree within GATE_REACH whose arrival brings
# the mean of its sinks nearest that of the ungated registers at SS, where
# the two lie more than GATE_BALANCE_TOLERANCE apart. The cfg_clk gate is
# placed below, as a whole tree.
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $inst ne $::htree_root} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc sink_mean {root clock} {
  set total 0.0
  set count 0
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [string match ICG* [$master getName]] ||
          !([$master isSequential] || [$master isBlock])} {
        continue
      }
      set arrival [pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] func_slow $clock]
      if {$arrival ne ""} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne "u_clock_reset.u_cfg_gate.u_gate"} {
    lappend gates $inst
  }
}
if {[llength $gates]} {
  source flow/top_clock_flat.tcl
  set cfg_gate_net [[[$block findInst u_clock_reset.u_cfg_gate.u_gate] findITerm GCLK] getNet]
  set cfg_nets [tree_nets $cfg_gate_net]
  set gate_targets [dict create core_clk [sink_mean $register_net core_clk] cfg_clk [sink_mean $cfg_gate_net cfg_clk]]
}
# The estimate of a branch leaves out its new wire, so the four nets that
# promise most are tried in turn, each timed on its own.
set moved_gates 0
foreach inst $gates {
  set clock_iterm [$inst findITerm CLK]
  if {[lsearch -exact $cfg_nets [$clock_iterm getNet]] >= 0} {
    set clock cfg_clk
    set root $cfg_gate_net
  } else {
    set clock core_clk
    set root $trunk_end
  }
  set target [dict get $gate_targets $clock]
  set output [[$inst findITerm GCLK] getNet]
  set sinks [sink_mean $output $clock]
  set here [pin_arrival [sta::find_pin [$inst getName]/CLK] func_slow $clock]
  if {$sinks eq "" || $here eq ""} {
    error "clock tree: no arrival at clock gate [$inst getName] or behind it"
  }
  set start [expr {$sinks - $target}]
  set best [list [expr {abs($start)}] [$clock_iterm getNet]]
  if {[lindex $best 0] > $::env(GATE_BALANCE_TOLERANCE)} {
    set lag [expr {$sinks - $here}]
    lassign [location_of $clock_iterm] gate_x gate_y
    set candidates {}
    foreach net [tree_nets $root] {
      set driver [driver_of $net]
      lassign [location_of $driver] x y
      if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units) > $::env(GATE_REACH)} {
        continue
      }
      set arrival [pin_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] func_slow $clock]
      if {$arrival ne "" && $net ne [$clock_iterm getNet]} {
        lappend candidates [list [expr {abs($arrival + $lag - $target)}] $net]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
      $clock_iterm disconnect
      $clock_iterm connect [lindex $candidate 1]
      estimate_parasitics -placement
      set gap [expr {abs([sink_mean $output $clock] - $target)}]
      if {$gap < [lindex $best 0]} {
        set best [list $gap [lindex $candidate 1]]
      }
    }
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 1]
    estimate_parasitics -placement
    incr moved_gates
  }
  puts "clock tree: gate [$inst getName] [format %+.1f $start] ps from the registers' mean, [format %.1f\
    [lindex $best 0]] ps after"
}
puts "clock tree: $moved_gates of [llength $gates] clock gates tried higher up their trees"

# --------------------------------------------------------------------------
# Balance of partitions and registers
# --------------------------------------------------------------------------
# A partition's registers are reached at its core_clk pin plus its own
# insertion. The top's registers are brought to the same mean at SS by
# buffers ahead of the register root, or ahead of the H-tree root where the
# registers come late. The buffers go in until the means lie within
# CLOCK_BALANCE_TOLERANCE, or until the sign of the gap turns.
proc delay_stage {name iterms} {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set input [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [clock_buffer $name $::env(CLOCK_DELAY_BUFFER) $input [expr {$x / double($::units)}] \
    [expr {$y / double($::units)}]]
  foreach iterm $iterms {
    $iterm connect $output
  }
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set first_gap ""
for {set round 1} {$round <= 16} {incr round} {
  source flow/top_clock_flat.tcl
  set gap [expr {[dict get $flat_figures func_slow partitions] - [dict get $flat_figures func_slow top]}]
  puts "clock tree: partitions [format %+.1f $gap] ps from the top's registers at SS"
  if {$first_gap eq ""} {
    set first_gap $gap
  }
  if {abs($gap) <= $tolerance || $gap * $first_gap < 0} {
    break
  }
  if {$gap > 0} {
    delay_stage core_register_delay_$round [$register_root findITerm A]
  } else {
    delay_stage core_htree_delay_$round [$htree_root findITerm A]
  }
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# cfg_clk on the register tree
# --------------------------------------------------------------------------
# The tree builder hangs the cfg_clk gate on a leaf, so cfg_clk comes later
# than core_clk by the gate and its own tree. The gate's clock pin moves to
# a net of the trunk end, the delay chain or the register tree within
# GATE_REACH of it whose arrival makes up that difference. The five nets
# whose arrival comes nearest are tried in turn, and the gate stays on the
# one that brings the mean of cfg_clk nearest that of the partitions at SS.
set gate [$block findInst u_clock_reset.u_cfg_gate.u_gate]
set gate_clock [$gate findITerm CLK]
set gate_pin [get_pins [$gate getName]/CLK]
set cfg_pins [lmap pin $register_pins {
  expr {[pin_arrival $pin func_slow cfg_clk] ne "" ? $pin : [continue]}
}]

proc cfg_mean {} {
  set total 0.0
  foreach pin $::cfg_pins {
    set total [expr {$total + [pin_arrival $pin func_slow cfg_clk]}]
  }
  return [expr {$total / [llength $::cfg_pins]}]
}

set target [dict get $flat_figures func_slow partitions]
set gate_delay [expr {[cfg_mean] - [pin_arrival $gate_pin func_slow]}]
lassign [location_of $gate_clock] gate_x gate_y

set candidates {}
set pending [list $trunk_end]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [driver_of $net]
  lassign [location_of $driver] x y
  set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
  if {$distance <= $::env(GATE_REACH)} {
    set arrival [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] func_slow]
    lappend candidates [list [expr {abs($arrival + $gate_delay - $target)}] $net]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [$master getName]] && [$iterm getInst] ne $htree_root} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set best [list [expr {abs([cfg_mean] - $target)}] [$gate_clock getNet]]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  $gate_clock disconnect
  $gate_clock connect [lindex $candidate 1]
  estimate_parasitics -placement
  set gap [expr {abs([cfg_mean] - $target)}]
  if {$gap < [lindex $best 0]} {
    set best [list $gap [lindex $candidate 1]]
  }
}
$gate_clock disconnect
$gate_clock connect [lindex $best 1]
estimate_parasitics -placement
puts "clock tree: cfg_clk gate on [[lindex $best 1] getName], [format %.1f [lindex $best 0]] ps from the\
  partitions at SS"

source flow/top_clock_flat.tcl

# --------------------------------------------------------------------------
# scan_clk at the lane clock muxes
# --------------------------------------------------------------------------
# In shift mode scan_clk reaches the partitions' lane_clk pins through the
# lane muxes, and the top's registers through the core mux and the whole
# core tree, over 500 ps later at SS. The lane ports count from the mean
# arrival at the top's registers, so each channel's lane muxes take
# scan_clk behind buffers at the west edge, until the lane registers of that
# channel come within CLOCK_BALANCE_TOLERANCE of SHIFT_LANE_LEAD ahead of
# the top's registers at SS, or later. The channels are fitted one by one, since scan_clk reaches the
# northern channels later than the southern ones. The test input of a lane
# mux is used in shift mode alone.
set slow_view [lane_view func_slow]
set scan_feeds {}
set feed_lanes {}
foreach lane {0 1 2 3 4 5 6 7} {
  set mux [driver_of [[[$block findInst u_lane$lane] findITerm lane_clk] getNet]]
  while {[string match BUF* [[[$mux getInst] getMaster] getName]]} {
    set mux [driver_of [[[$mux getInst] findITerm A] getNet]]
  }
  set test_input [[$mux getInst] findITerm B1]
  set feed [[$test_input getNet] getName]
  dict lappend scan_feeds $feed $test_input
  dict lappend feed_lanes $feed $lane
}

proc shift_gap {lanes} {
  set top {}
  foreach pin $::register_pins {
    set arrival [pin_arrival $pin shift_slow scan_clk]
    if {$arrival ne ""} {
      lappend top $arrival
    }
  }
  set registers {}
  foreach lane $lanes {
    set pin [get_pins u_lane$lane/lane_clk]
    lassign [liberty_insertion $::slow_view lane_clk [get_property $pin slew_max_rise]] shortest longest
    lappend registers [expr {[pin_arrival $pin shift_slow scan_clk] + ($shortest + $longest) / 2.0}]
  }
  return [expr {[tcl::mathop::+ {*}$top] / [llength $top] - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
}

set index 0
dict for {feed pins} $scan_feeds {
  set lanes [dict get $feed_lanes $feed]
  for {set round 1} {$round <= 60} {incr round} {
    set gap [shift_gap $lanes]
    puts "clock tree: in shift mode the registers of lanes $lanes come [format %.1f $gap] ps before the top's at SS"
    if {$gap <= $::env(SHIFT_LANE_LEAD) + $tolerance} {
      break
    }
    delay_stage scan_lane_delay_${index}_$round $pins
    estimate_parasitics -placement
  }
  incr index
}

# --------------------------------------------------------------------------
# axi_aclk in shift mode
# --------------------------------------------------------------------------
# In shift mode the forwarded clock leaves as data against the mean arrival
# of scan_clk, and reaches its pin ahead of the registers, which lie deeper
# in the cfg_clk tree. Buffers ahead of the pin's own buffer bring its hold
# slack to FORWARD_HOLD_TARGET on the estimated wires, since repair leaves a
# clock net alone.
set forward_pin [[[$block findBTerm axi_aclk] getNet] getITerms]
if {[llength $forward_pin] != 1} {
  error "clock tree: axi_aclk has [llength $forward_pin] drivers"
}
set forward_input [[[lindex $forward_pin 0] getInst] findITerm A]
for {set round 1} {$round <= 8} {incr round} {
  set slack [get_property [get_ports axi_aclk] slack_min]
  puts "clock tree: axi_aclk hold slack [format %.1f $slack] ps"
  if {$slack >= $::env(FORWARD_HOLD_TARGET)} {
    break
  }
  delay_stage axi_aclk_delay_$round [list $forward_input]
  estimate_parasitics -placement
}

# The hand-built cells stay where they are and as they are through repair.
detailed_placement
foreach inst $built_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Hold waits for global route. On placement estimates the lane clocks
# reach the partitions about 8 ps later at FF than on routed wires, and
# hold repair here left the lane inputs up to 20 ps over the margin.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Sizing for setup weakens some drivers of long nets, so the slew limits
# are repaired once more, with 3% in hand for the moves of detailed
# placement.
repair_design -slew_margin 3

detailed_placement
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
source flow/clock_report.tcl
source flow/top_clock_flat.tcl
source flow/report.tcl

write_db $build/4_cts.odb
write_def $build/4_cts.def
