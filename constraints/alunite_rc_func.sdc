# ==========================================================================
# alunite_rc_func.sdc
# Functional mode constraints of the top
# ==========================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# The speed grade sets the period of core_clk and the lane clocks.
set period $::env(CLOCK_PERIOD)

# Figures of the partition's layout follow LANE_LAYOUT (release, rev2, w6, lp).
set lane_layout [expr {[info exists ::env(LANE_LAYOUT)] ? $::env(LANE_LAYOUT) : "release"}]

create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane${lane}_clk -period $period [get_ports lane${lane}_clk]
}

# The edge at each laneK_clk pin, which the lane inputs' hold budget counts
# from (Lane inputs)
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane${lane}_pin_clk -period $period
}

# The cfg_clk gate passes every second core_clk pulse, so cfg_clk is high
# for half a core period of every two and rises with core_clk.
set cfg_gate u_clock_reset.u_cfg_gate.u_gate
create_generated_clock -name cfg_clk -source [get_pins $cfg_gate/CLK] -master_clock core_clk \
  -edges {1 2 5} [get_pins $cfg_gate/GCLK]

# axi_aclk forwards cfg_clk to the AXI master, and the AXI ports count
# from its pin.
create_generated_clock -name axi_aclk -source [get_pins $cfg_gate/GCLK] -master_clock cfg_clk \
  -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk axi_aclk}]
set_clock_uncertainty -setup 40 [get_clocks lane*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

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
# test_mode is low in functional use: the clock muxes pass the functional
# clocks and the synchronized resets follow their pins.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Boundary
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Lane inputs
# --------------------------------------------------------------------------
# The lane data are captured inside the partitions, which the top sees by
# their timing views, so the mean arrival at the capture registers is taken
# as the arrival at the driver of the partition's lane_clk pin plus the
# partition's own lane_clk insertion at SS. Each partition layout and grade
# has its own entry, which make sdc-figures holds to that partition's view.
# The low-power partition's lane_clk tree also feeds the gates of the
# elastic buffer's words, and is deeper.
# The driver is named, not the pin, since a flat reading sees the pin as a
# module's.
#
# The hold budget counts from the edge at the laneK_clk pin, since the PHY
# may change the data as its clock edge leaves. OpenSTA keeps one reference
# pin for each port and clock, which the last delay sets for both limits,
# so the minimum is given on the virtual clock laneK_pin_clk, whose edge is
# the one at the pin.
#
# The scan output of each lane_clk chain is timed as a slow test pin, since
# it only shifts in test. A lane chain ends in its partition up to 330 um
# from the test pins on the south edge, so its output takes 10% of the
# period.
set lane_insertion [dict get {release,1000 76 release,909 76 rev2,1000 76 w6,1000 76 lp,1000 116} $lane_layout,$period]

foreach lane {0 1 2 3 4 5 6 7} {
  set ports [get_ports [list lane${lane}_data[*] lane${lane}_mark[*]]]
  set scan_out [get_ports scan_out[[expr {2 * $lane}]]]
  set capture_net [get_nets -of_objects [get_pins u_lane${lane}/lane_clk]]
  set capture [get_pins -of_objects $capture_net -filter "direction == output"]
  set_input_delay -clock lane${lane}_clk -reference_pin $capture -max [expr {450 + $lane_insertion}] $ports
  set_input_delay -clock lane${lane}_pin_clk -min 0 -add_delay $ports
  set outside [at_mean_arrival lane${lane}_clk]
  set_output_delay {*}$outside -max [expr {0.1 * $period}] $scan_out
  set_output_delay {*}$outside -min 0 $scan_out
}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# scan_en and the scan inputs are static in functional use and change only
# in test, so they are timed like the resets: a bounded delay from the pin
# to the flops of every clock, with no hold relation.
set scan_static [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk 0 $scan_static
set_max_delay 800 -ignore_clock_latency -from $scan_static
# A static input has no hold relation to any clock.
set_false_path -hold -from $scan_static

# A partition's timing view checks scan_en at its pin as the worst of the
# delay to a register plus its setup, less that register's clock arrival,
# which a bound that ignores clock latency should keep. The bound to its
# pins, as the view counts it, is 800 ps less the partition's delay from its
# pin plus its worst arc, at SS: 800 - 287 + 190 = 702 ps for the 1.0 GHz
# partition. The figure follows each partition layout, that of release 1.0
# at both grades and ECO 1, and that of the revision 0x02 base and ECO 2
# (LANE_LAYOUT rev2), and make sdc-figures holds each entry to that
# partition's view. A flat reading sees the pins as a module's and times the
# whole path against the 800 ps bound instead.
set scan_en_bound [dict get {release,1000 702 release,909 694 rev2,1000 675 w6,1000 668 lp,1000 714} $lane_layout,$period]
set lane_scan_en [get_pins -quiet u_lane*/scan_en -filter "is_hierarchical == false"]
if {[llength $lane_scan_en]} {
  set_max_delay $scan_en_bound -ignore_clock_latency -from [get_ports scan_en] -to $lane_scan_en
}

# --------------------------------------------------------------------------
# Transmit symbols and canceled output
# --------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports {tx_valid tx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {out_valid[*] out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid[*] out_data[*]}]

# Scan outputs of the core_clk chains are timed as slow test pins in
# functional mode, since they only shift in test.
set core_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]
  scan_out[11] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# --------------------------------------------------------------------------
# AXI4-Lite
# --------------------------------------------------------------------------
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*]
  axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]}]

set outside [at_mean_arrival axi_aclk]
# The forwarded clock pin is the reference of these budgets. It is timed as
# an end of cfg_clk with no delay so that no output is left unconstrained.
set_output_delay 0 -clock cfg_clk [get_ports axi_aclk]

set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
set resets [get_ports {core_rst_n lane*_rst_n}]
set_input_delay -clock core_clk 0 $resets

# Each reset asserts asynchronously and is released through a two-stage
# synchronizer of its own clock, so only its delay is bounded.
set_max_delay 800 -ignore_clock_latency -from $resets
# No hold relation exists to an asynchronous assertion.
set_false_path -hold -from $resets

# --------------------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------------------
# scan_clk only reaches the clock muxes, which case analysis holds on the
# functional clocks. It is timed as a slow test pin, which keeps the port
# from being unconstrained.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_clk]
