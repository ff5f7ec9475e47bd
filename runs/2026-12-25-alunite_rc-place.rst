.. ==========================================================================
.. 2026-12-25-alunite_rc-place.rst
.. First placement of the top
.. ==========================================================================

=====================
Top, first placement
=====================

1 Run
=====

The floorplan of the floorplan record was placed with ``make
LEVEL=alunite_rc place`` (flow/top_place.tcl) on 4 threads, in 20 s of wall
time, and then routed globally to judge congestion. Timing is at SS with
ideal clocks, the 5% derates and the specification's uncertainties. Two
lines of the functional constraints could not stand as written under the
router's strict mode. The forwarded clock port ``axi_aclk`` is an
unconstrained endpoint (STA-9764), and ``scan_clk`` is an input without a
delay in the functional mode (STA-9760). The run read a copy of
constraints/alunite_rc_func.sdc with an output delay of 0 on ``axi_aclk``
against cfg_clk (hold not checked) and an input delay of 0 on
``scan_clk``. No path of the top runs through either.

2 Results
=========

The table gives the figures of build/alunite_rc/reports/3_place_summary.rpt
and of the global route.

=========================================== ======================================
Figure                                      Value
=========================================== ======================================
setup WNS, TNS (placement estimate)         +23.9 ps, 0 ps
setup WNS, TNS (global route estimate)      +20.2 ps, 0 ps
hold WNS (placement estimate)               +19.8 ps
cells of the top, cell area                 23,571, 3,320 um2 without taps
taps                                        9,945, 290 um2
utilization, macros included                66.3%
scan chains 16 to 19                        4,210 flops, 1,052 or 1,053 each
global route overflow                       0 after 5 rounds (19,668 tracks in the
                                            first routes)
tightest gcell                              (136.8, 246.2) um, 117% of what detailed
                                            routing fills; 0.4% of the die above
                                            100%
=========================================== ======================================

The worst path at the global route runs from u_probe_sweep.probe_delay[9]
to u_probe_readout.gaps_clear (+20.2 ps). The tightest path in logic is the
pair adder of the probe sweep, from u_lane_status into
u_probe_sweep.pair_sum[94]: 24 cells, 17 of them full adders in a ripple
chain. In the run before the last chain change it read 932.8 ps of arrival
against 933.3 ps required (+0.4 ps, from lane_probe_ready[7]); in this run
it reads +28.0 ps at the global route and +56.2 ps at placement. Its ends
lie about 30 um apart, so the delay is logic, not wire.

The table gives the nets that cross a cut through each channel and through
the spine, counted from the global route guides, against the tracks there.

=================================== ============ =============================
Cut                                 Nets         Tracks
=================================== ============ =============================
lane and output channels, each      69 to 91     354 on M4 and M6
spine, at row 1 (busiest)           1,140        753 on M3 beside the SRAMs,
                                                 1,260 on M5, 945 on M7
spine, M3 alone at row 1            527          753
=================================== ============ =============================

The channels run at a quarter of their tracks. The window bus fills the
spine's vertical layers to about 40%, and M3 beside the SRAMs to 70%, which
is where the tightest gcells lie, at the SRAM pins in the centre strip. No
soft blockage was needed.

3 Findings
==========

3.1 Margin logic in the centre strip
------------------------------------

Left free, the placer packed the AXI, profile, sweep and transmit logic into
the centre strip beside the SRAM pins, which then stood at 59% while the
margins held 1% (first runs, on a partition abstract of 111.024 x 74.520 um).
The registers of the transmit write and gap record are now held in a region
of the north margin, and those of the AXI registers and profile store in
one of the south margin. The centre strip fell to 50%, each margin rose to
2.3%, and the outer strips hold the lane status registers at 27%.

3.2 Sweep adder pulled south
----------------------------

With the probe sweep in the south region as well, its pair sums moved away
from the lane status registers beside the partitions, and the pair adder
path missed by 46.3 ps. The sweep sums the lanes where they report, so it
was taken out of the region, and the path rose to +32.4 ps.

3.3 Chain ends pulled to the scan pins
--------------------------------------

After the scan stitch, the incremental placement pulled the last flop of
each chain towards its scan_out pin on the south edge, through the wire of
the scan-out buffer. tx_word[1] went from the north edge to y = 3.8 um, and
tx_data[1] to tx_word[1] missed by 24.3 ps; an output stage flop at a chain
end missed out_data[166] by 31.0 ps. The buffer is now held at its flop
through that placement. Each chain also runs north and back south through
its own slice of the flops, so that both its ends lie near the south edge,
and the worst scan port path in the functional mode (tx_word[0] to
scan_out[19]) rose from +25.9 to +308.6 ps.

3.4 scan_en to the partitions
-----------------------------

scan_en is timed in the functional mode against core_clk with 300 ps of
input delay, and each partition takes 290.6 ps of setup at its pin. From a
pin 50 um west of the spine axis the path to u_lane4 missed by 21.5 ps. The
scan_en and test_mode pins now lie nearest the spine, and the path is at
+23.9 ps.

3.5 Clock muxes
---------------

The core clock mux was first placed at the east end of the north row, since
the free-site search ran from the row's end. It now runs outward from the
pin, and the mux sits below core_clk on the spine axis. The lane clock muxes
sit at the west end of their channels, beside their pins.

4 Not checked
=============

The run's constraints differ from the committed ones in the two lines
above. The placed netlist was not proved equal to the RTL, the floorplan
targets script has no entry for the top, and the early sign-off could not
run, since the top has no design description (designs/alunite_rc.json).
The timing-driven global placement and repair left 8,180 small buffers,
most of them in the spine, which count against the top's 32,000 cells.
