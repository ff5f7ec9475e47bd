.. ==========================================================================
.. 2026-12-25-rc_lane-place.rst
.. First placement of the lane partition
.. ==========================================================================

=====================================
Lane partition, first placement
=====================================

1 Run
=====

The partition was taken from the RTL through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching, repair and detailed
placement with ``make ci-flow``, which then held the placed design to the
floorplan targets. The whole flow took 16 s of wall time on 8 threads. The
placed netlist was proved equal to the RTL with ``make LEVEL=rc_lane
equivalence`` (equivalent, 100 s), and the constraints and taps passed the
early sign-off on the placed DEF. The tool versions are listed in
tools/README.rst, and the RTL is the one whose file hashes stand in
build/rc_lane/stamps/synth.sum of this run.

2 Results
=========

The figures below come from the synthesis log, the floorplan size file and
the placement summary (build/rc_lane/reports/3_place_summary.rpt).

=========================================== ======================================
Figure                                      Value
=========================================== ======================================
synthesized cells, registers                28,126, 6,068
synthesized cell area                       4,166.2 um2
scan swap                                   6,056 flops, +441.5 um2
synchronizer stages off the chains          12
die, core                                   109.296 x 72.900 um, 106.704 x 70.740 um
die ratio, width over height                1.499
utilization after the scan swap             61.8%
placed cells, cell area                     30,763, 4,774.7 um2
placed utilization                          63.3%
chains                                      0: 299 flops on lane_clk, 1: 5,757 on core_clk
scan_en tree                                532 nets, at most 24 loads each
setup WNS, TNS at SS, ideal clocks          +60.4 ps, 0 ps
hold WNS at SS, ideal clocks                +11.8 ps
SLVT share                                  0% (LVT only)
=========================================== ======================================

The die is larger than the 90 x 60 um of the plan because the synthesized
area is 4,166 um2 against the 3,400 um2 that the plan's 26,000 cells imply.

3 Findings
==========

3.1 Exceptions lost in the scan swap
------------------------------------

The first floorplan run in the router's strict mode (tools/README.rst)
stopped on four exceptions of the functional constraints, the bounds and
hold exceptions of the Gray pointer and of the buffer words, which were
dropped because the instance u_buffer.write_gray[3] was gone. The scan
swap makes each flop again under its own name, since
the kit's scan flops have other pins than the plain ones, and an exception
that names a removed instance is dropped. The floorplan stage now reads the
constraints after the swap. The placement stage always read them afresh,
so its timing was not affected.

3.2 Scan enable tree
--------------------

Without a fanout limit, repair left scan_en with nets of up to 52 loads
and the floorplan check failed (``a net of its tree drives 52 pins, over
32``). The placement stage now sets a fanout limit of 24 before
repair_design, which builds the tree. The table shows both runs.

============================ ================ ================
Figure                       No fanout limit  Limit of 24
============================ ================ ================
widest scan_en net           52 loads         24 loads
setup WNS                    +62.7 ps         +60.4 ps
placed cells                 30,406           30,763
floorplan check              1 failure        pass
============================ ================ ================

3.3 Critical path
-----------------

The worst setup path runs from u_lms.clear_hold to
u_fir.g_sample[2].u_tree.g_level[2].node_sum[1][14]: 22 cells, 881 ps of
arrival against 942 ps required. The clear gate of the LMS fans out through
four buffer levels to every term select of the FIR (276 ps), after which
the select, the negation and two adder levels follow in the same cycle.
The path meets with 60 ps at placement, which the clock tree's skew will
take in part.

3.4 Flow checks on bad inputs
-----------------------------

Each stop of the flow was seen once on a copy of the inputs in the build
folder, which the table lists.

================================== ===============================================
Bad input                          Where the flow stopped
================================== ===============================================
exception on a missing register    synthesis, and the floorplan stage in the
                                   router's strict mode
output delay of out_valid removed  placement, at check_setup, with 1
                                   unconstrained endpoint
VDD pin of one cell disconnected   supply check, "1 supply pins are not on a
                                   supply net"
SRAM placed outside the die        macro check, "macro u_bad_ram lies outside
                                   the die"
================================== ===============================================

The floorplan check itself fails on tests/cases/rc_lane_bad_floorplan.def
with 9 failures (``make check-floorplan-bad``).

4 Not run
=========

The clock tree, routing, hold at FF, extraction and every sign-off check
beyond the early one were not run. The early sign-off used a design
description written for the run, because the testbench's
designs/rc_lane.json was not yet in the repository. The crossings and
structure checks were run once with ``--only``: structure passed, and
crossings passed once a shift-mode entry for lane_rst_n, which matched no
crossing, was taken out.
