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
# root and holds the synchronized resets off.
set_case_analysis 1 [get_ports test_mode]
# The scan enable is high throughout shift.
set_case_analysis 1 [get_ports scan_en]

# Every clock gate is open in shift, through its test enable (test_mode at
# the cfg_clk gate, scan_en at the inferred gates). OpenSTA passes no clock
# edge through the kit's ICG cells while SE is held at 1, and would leave
# the registers behind them untimed, so each gate's test enable is taken as
# 0 here. The gate's enable, which is left free, then lets the clock pass,
# and its clock gating check is timed as well.
set gate_tests {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  lappend gate_tests [get_pins [get_full_name $gate]/SE]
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
