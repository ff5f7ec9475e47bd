# ==========================================================================
# alunite_rc_shift.sdc
# Scan shift constraints of the top
# ==========================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
# The clock muxes at every root select scan_clk, and the cfg_clk gate is
# held open, so scan_clk is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only, so their delays take 10% either way in
# place of 5%.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Test mode is high throughout shift. It selects scan_clk at every clock
# root and holds the synchronized resets off. The cfg_clk gate also takes
# it as its test enable, and OpenSTA passes no clock edge through the kit's
# ICG cells while SE is held at 1, which would leave the registers behind
# the gate untimed. The value is therefore set on the loads of the test_mode
# tree, with the polarity that its inverters give, and not on the port or
# at a gate's test enable, which is left free. The tree's buffers and
# inverters are those that synthesis and the flow added, whose names hold
# no hierarchy.
proc tree_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|INV)} $master] && ![string match *.* [get_full_name $cell]]} {
      set next [expr {[string match INV* $master] ? !$value : $value}]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads {*}[tree_loads [get_nets -of_objects $output] $next]
    } else {
      lappend loads [list $pin $value [string match ICG* $master]]
    }
  }
  return $loads
}

set test_high {}
set test_low {}
set test_gates {}
foreach load [tree_loads [get_nets test_mode] 1] {
  lassign $load pin value gate
  if {$gate} {
    lappend test_gates [get_full_name $pin]
  } elseif {$value} {
    lappend test_high $pin
  } else {
    lappend test_low $pin
  }
}
# test_mode high at the loads of its tree
set_case_analysis 1 $test_high
if {[llength $test_low]} {
  # test_mode high, behind an odd count of inverters
  set_case_analysis 0 $test_low
}

# test_mode is static through shift, and its path to the cfg_clk gate's test
# enable, which no case holds, is timed like the resets: a bounded delay
# from the pin, with no hold relation.
set_input_delay 0 -clock scan_clk [get_ports test_mode]
set_max_delay 800 -ignore_clock_latency -from [get_ports test_mode] -to [get_pins $test_gates]
set_false_path -hold -from [get_ports test_mode] -to [get_pins $test_gates]

# The scan enable is high throughout shift.
set_case_analysis 1 [get_ports scan_en]

# The partitions' inferred gates take scan_en as their test enable, and a
# flat reading of the top sees them. Each gate that test_mode does not
# reach has its test enable taken as 0 here, for the reason above, and its
# enable, left free, then lets the clock pass. The SRAM gates' test enables
# are tied low.
set gate_tests {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set test_pin [get_pins [get_full_name $gate]/SE]
  if {[get_full_name $test_pin] ni $test_gates} {
    lappend gate_tests $test_pin
  }
}
if {[llength $gate_tests]} {
  set_case_analysis 0 $gate_tests
}

# --------------------------------------------------------------------------
# Boundary
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Ports, 30% of the scan period
# --------------------------------------------------------------------------
set inputs [get_ports {lane*_data[*] lane*_mark[*] tx_valid tx_data[*] axi_awvalid axi_awaddr[*]
  axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*]
  axi_arprot[*] axi_rready scan_in[*]}]
set outputs [get_ports {out_valid[*] out_data[*] axi_aclk axi_awready axi_wready axi_bvalid
  axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[*]}]
set resets [get_ports {core_rst_n lane*_rst_n}]

# An input that nothing reads (the low AXI address bits, the protection
# bits and the unused data bits) has no path, and a delay that names a
# reference pin would make it an endpoint of its own. Its delay counts from
# the scan_clk edge at its port. A port's net carries the port's name.
set unread {}
set read {}
foreach port $inputs {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
    lappend read $port
  } else {
    lappend unread $port
  }
}

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $read
set_input_delay {*}$outside -min 0 $read
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
if {[llength $unread]} {
  set_input_delay -clock scan_clk -max 3000 $unread
  set_input_delay -clock scan_clk -min 0 $unread
}

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
# The reset pins still clear the synchronizer stages asynchronously, so
# only their delay is bounded. Their delay counts from the scan_clk edge at
# its port, as the bound ignores clock latency.
set_input_delay 0 -clock scan_clk $resets
set_max_delay 800 -ignore_clock_latency -from $resets
# No hold relation exists to an asynchronous assertion.
set_false_path -hold -from $resets
