.. ==========================================================================
.. 2026-12-26-rev2.rst
.. Revision 0x02 base with spare cells at 1.0 GHz
.. ==========================================================================

==============================================
Revision 0x02 base with spare cells at 1.0 GHz
==============================================

1 Build
=======

The revision 0x02 base is built by the whole flow (``make REV=2``) from
the released RTL with ECO 1's patches applied to a copy in build/rev2/src.
It keeps release 1.0's outline, pins, SRAM places, power grid and clock
structure, and adds two things: spare cell groups at both levels
(Alunite-RC floorplan, section 3), and the strap pair at the east row ends
of the spine's centre strip that the 1.1 GHz grade has. Its clamp of the
canceled output is synthesized with the rest of the cancel stage, where
ECO 1 had copied the whole cone of each changed register into the release
layout.

2 Where the spares go in
========================

The first run inserted the groups after the incremental global placement
that follows scan stitching, placed and left to detailed placement. The
partition's setup at the finish stage fell to +44.5 ps, on the FIR's adder
trees (``u_fir.window_symbols[66]`` to ``node_sum[2][14]``, 775 ps of
logic), against +51.5 ps for the same netlist built without spares. The
groups had been legalized into rows that the adder trees already filled.
The groups now go in fixed, in free runs of their rows, right after the
first global placement, so that the incremental placement places the logic
around them. The table gives the partition's figures at the finish stage
(flow timer, SS and FF, both modes).

=================================== ============ ============ ==============
Build                               Setup (ps)   Hold (ps)    Worst group
=================================== ============ ============ ==============
no spares                           +51.5        +10.1        core_clk
spares after incremental placement  +44.5        +10.0        core_clk
spares fixed before it (kept)       +53.4        +10.1        lane_clk
release 1.0, for reference          +52.7        +10.0        lane_clk
=================================== ============ ============ ==============

So the partition's margin returns to release 1.0's: ECO 1 had cost it
13.7 ps at sign-off (+52.7 to +39.0 ps).

3 Failures on the way
=====================

The first sign-off run of the partition failed gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics. Each group's tie cell and
its net were both named spare_NN_tie, and the netlist reader stopped::

    ERROR: Cannot add cell `\spare_00_tie' because a signal with the same
    name was already created

The parasitics check found the 24 tie nets without parasitics for the same
reason. The nets are now spare_NN_low, and the run passed.

At the top, both groups of u_lane_status stood at y = 130.4 um while its
registers run from 82 to 327 um up the spine, since the registers were cut
into runs from west to east (design review, finding P6). They are now cut
along the longer side of their bounding box, which moves the groups of
u_config_sync and u_lane_status and leaves the partition's unchanged.

The top's own check sdc-figures then failed: the scan_en bound to the
partition pins stood at 702 ps in the constraints and the new partition's
view gives 675.43 ps. The constraints now hold the figure for each
partition layout (LANE_LAYOUT release or rev2), 675 ps for the base, and
sdc-figures reads the entry of the layout built. The scan flush failed on
the spare flops, which stand on no chain by plan (24 in the partition, 210
in the flat top); it now counts them apart.

The first sign-off of ECO 2's top failed electrical on the base's test_mode
tree, which the ECO does not touch:

    fail slew/func/SS: 3 pins over; worst rebuffer11/A 0.4658 ns (at most
    0.32), u_lane6/test_mode 0.4357 ns (at most 0.3172)

The tree is repaired at placement on estimated wires and then kept. In the
base an INVx1 of it (rebuffer14, at 167.1, 126.6 um) drove u_lane6's pin
and the next inverter 128 um up the east column. The 1.1 GHz grade met the
same tree's routed slew with a repair margin of 20%. With that margin the
base still read 409 ps at rebuffer11/A (``--only timing,layout``), so the
routed slew ran at about 1.6 times the estimate there, and the base now
builds the tree with a margin of 40%. Its worst slew is then 289.5 ps at
SS (``--only electrical``), and the top's setup at the finish stage +92.1
ps. At 20% it had read +23.2 ps, on an AXI write address path through 20
hold buffers (``axi_awaddr[4]`` to ``u_axi_regs.sweep_shift[0]``). Release
1.0 and ECO 1 keep their tree.

4 Drop
======

At release 1.0 the top dropped 1.51%, worst at a clock root buffer at the
east row ends of the centre strip, where the regular M5 pair lies on the
SRAM halo beyond the rails. The base was built once more without the strap
pair (TOP_EDGE_STRAP=0, in a folder of its own) and its drop read by
sign-off's bench, power and ir checks with the partition's own power. The
table gives it beside the base as built.

=================== ======================================= =======================================
Rail                without the strap pair                  with it (clean run of release 2.0)
=================== ======================================= =======================================
VDD                 1.557%, clkbuf_1_0_0_core_register_root 1.368%, u_lane1 (54.6, 249.2 um)
                    (146.0, 243.5 um), at the row ends
VSS                 1.384%, clkbuf_0_core_register_root     1.206%, u_lane1 (54.6, 248.8 um)
                    (146.0, 203.9 um), at the row ends
=================== ======================================= =======================================

So the row ends no longer set the worst drop, which now lies at the
supply pins of u_lane1.

5 Sign-off
==========

The clean run of release 2.0 signed off the base (runs/2026-12-26-release-2.0.rst).

=============================== ================= =================
Figure                          rc_lane_rev2      alunite_rc_rev2
=============================== ================= =================
setup                           +54.2 ps          +101.8 ps
hold                            +7.8 ps           +5.7 ps
static drop                     0.32%             1.37%
power                           20.2 mW           266.2 mW
=============================== ================= =================

Flat timing of the base reads +49.9 ps of setup and +10.1 ps of hold, and
check-final gives the partition's utilization as 65.8%, 65.4% without its
312 spare cells.

6 Not run
=========

The drop without the strap pair was read on a layout built for the
comparison only, with the bench, power and ir checks and not the whole
sign-off.
