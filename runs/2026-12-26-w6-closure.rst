.. ==========================================================================
.. 2026-12-26-w6-closure.rst
.. Closure of the six-window derivative's top
.. ==========================================================================

==========================================
Closure of the six-window derivative's top
==========================================

1 Lane inputs of the east column
================================

The first pass (runs/2026-12-26-w6-first-pass.rst) left the top at +8.8 ps
of setup, on the lane inputs of u_lane4 and u_lane5. Those inputs cross the
die from the west edge to the partitions' north edge pins beside the spine,
38 um further than at four windows. Global route padded them for hold on
estimated wires, and the repeaters that the long wire took afterwards stood
in front of the padding. The flow's timer on the finished database read the
same input both ways.

=================== =========== ===========
lane4_data[24]      SS (ps)     FF (ps)
=================== =========== ===========
setup slack         +8.8        +222.4
hold slack          +124.1      +51.5
=================== =========== ===========

Hold at FF had about 50 ps to spare, so the padding could give up one or
two buffers and the inverter pair in front of it could be sized up. From
the clock tree on, the top's repair now keeps a setup margin of 30 ps at
six windows (SETUP_MARGIN in flow/alunite_rc.mk), and setup repair removes
and resizes on those paths as on any other below the margin. The four-window
builds keep their margin of 0, so their layouts are unchanged.

2 Spare groups of the top
=========================

On the 3 x 6 grid the bins split the spine in the middle, so their groups
stood in the centre strip and left the spine's outer strips and the lane
input channels without a group. An emulation of the grid's group places on
the first pass's cells, a scratch script that is not kept, compared grids
of 4 to 8 columns and 6 to 10 rows, and an 8 x 8 grid was taken: its bins put a
column of groups in each outer strip and groups in three of the four west
lane input channels. A 4 x 8 grid was run first and reached 64% of the
cells within 22 um with the farthest at 180.8 um.

3 Result
========

The table gives the top at the flow's finish stage, and the reach measured
by ``make WINDOWS=6 spare-reach`` on each layout.

=============================== ========== ========== ========== ==========
Run                             Setup (ps) Hold (ps)  Cells      Reach within
                                                                 22 / 44 um
=============================== ========== ========== ========== ==========
first pass, 3 x 6, margin 0     +8.8       +10.1      26,943     49% / 84%
margin 30 ps, 4 x 8             +42.5      +10.1      27,591     62% / 93%
margin 30 ps, 8 x 8             +47.4      +10.0      27,173     65% / 96%
=============================== ========== ========== ========== ==========

The cell counts are the flow's, which count the 16 SRAMs and eight
partitions too. With the 8 x 8 grid the top holds 507 spare cells in 39
groups, and the farthest cell, 156.6 um from a group, lies at the west edge
in the lane input channel between u_lane2 and u_lane3, where no bin of the
grid holds a tenth of a bin's share of cells.

The own checks then passed on the closure layout: flat timing (func SS
setup +47.4 ps, hold +22.9 ps at SS and +9.9 ps at FF, shift FF hold
+7.8 ps), the clock report (core_clk insertion 499.5 ps at SS, flat skew
25.8 ps, partition skew 9.4 ps, lane clocks at most 238.5 ps with 1.9 ps of
skew), lane pin timing, the two SDC figures (76 ps against 76.11 ps, 668 ps
against 667.67 ps), check-final (partition 65.3%, 65.0% without spares,
channels 8.640 um), the reset X simulation, the scan flush (20 chains,
72,777 flops), the shift proof and the cell account.

The top's sign-off run on this layout passed its drop check at 1.35% on
VDD and 1.50% on VSS, the worst at the supply pins of the north partitions,
and the partition's at 0.57%.

4 After the first sign-off run of the top
=========================================

The top's first whole sign-off run on the layout above failed two items of
its electrical check and passed every other check of the layout (drop
1.35% on VDD and 1.50% on VSS, setup +96.9 ps, hold +8.1 ps).

::

    FAIL  electrical   10 of 13 items passed
      fail slew/func/SS: 7 pins over; worst u_lane6/test_mode 0.3391 ns (at most 0.3142), rebuffer17/A 0.3416 ns (at most 0.32)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_araddr[4]

The test_mode tree had been repaired with a 40% slew margin on estimated
wires, as in the revision 0x02 base, and its routed nets in the taller die
ran over the limit at u_lane6's pin and at the lane 3 and lane 7 clock
muxes. Setup repair on placement had taken out the port buffer of
axi_araddr[4]. Each fix below was judged by the partial runs
``--only electrical,slack`` and by flat timing, and the next miss each
showed led to the following one.

================================================ =========== ============ ==============================
Change (six windows only)                        Flow setup  Flow hold    Sign-off or flat timing
                                                 (ps)        (ps)
================================================ =========== ============ ==============================
slew margin 60%, no buffer removal on placement  +42.7       +10.1        electrical passes; shift FF hold
                                                                          -0.6 ps at tx_data[17]
hold repaired to 20 ps                           +48.1       +18.3        sign-off passes; flat shift FF
                                                                          hold -2.4 ps at axi_araddr[9]
hold repaired to 30 ps                           +31.4       +18.6        flat passes; slew 329.7 ps at
                                                                          the lane 7 clock mux
test_mode tree cut at 100 um of wire             +31.0       +30.1        electrical, slack and flat pass;
                                                                          36,115 cells
hold repaired to 10 ps, shift inputs to 35 ps    +37.2       +10.1        electrical, slack and flat pass;
                                                                          28,476 cells
================================================ =========== ============ ==============================

The hold misses lie on shift-mode inputs at FF, whose budget counts from
the mean scan_clk arrival. scan_clk now runs 475 um from the south test
pins to the core clock mux at the north edge, and the three timers place
that mean differently: the flow's timer and sign-off read the top's
registers and the partitions' views, flat timing every register of the
partitions too. tx_data[17] read +14.7 ps in the flow and -0.6 ps in
sign-off. A repair to 30 ps covered the spread, but it padded every path
of the top and took it from 27,173 to 36,115 cells. The flow now repairs
only the shift-mode transmit, AXI and scan inputs 25 ps beyond the
constraints (SHIFT_INPUT_HOLD_MARGIN, read by flow/scenes.tcl), and every
other path to 10 ps as before. The lane inputs are left out, since their
padding costs the east column's functional setup. The lane 7 clock mux's
slew came from an INVx2 of the test_mode tree at the spine that reached
the lane muxes at the west edge over 278 um of routed wire, where the
estimate had met the slew with the margin; the tree's repair now also cuts
wires at 100 um (TEST_MODE_MAX_WIRE). On the final layout sign-off's
partial run reads +44.5 ps of setup and +8.0 ps of hold, and flat timing
+37.2 ps of setup and +9.8 ps of hold, both in shift mode at FF and in
functional mode at FF. The spare groups' reach is unchanged (65% of the
top's cells within 22 um, 96% within 44 um).

5 Not checked
=============

The 8 x 8 grid was chosen on the emulation and one run; grids of other
shapes were not run. The padding on the lane inputs was not trimmed by a
script of its own. The three timers' readings of the mean scan_clk arrival
were not brought together; the shift inputs' extra repair stands in for
that.
