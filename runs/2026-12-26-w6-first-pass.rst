.. ==========================================================================
.. 2026-12-26-w6-first-pass.rst
.. First full pass of the six-window derivative
.. ==========================================================================

============================================
First full pass of the six-window derivative
============================================

1 Run
=====

The derivative (``make WINDOWS=6``, revision 0x03 at WINDOWS = 6) was
taken through the whole flow at both levels on commit b387cd4, with the
outlines that the floorplan scripts derive from its netlists: the partition
at 62% utilization and 1:1.5, the top from two partitions, the spine of 16
SRAMs and 1.5:1. The partition's outline was then frozen in
flow/rc_lane.mk and the top's follows from it. A second floorplan run with
the frozen figures gave the same database, so every later stage of the
partition stayed as it was.

============================ ==================== ====================
Figure                       Four windows (base)  Six windows
============================ ==================== ====================
partition cells, synthesis   28,363               40,154
top's own cells, synthesis   14,605               17,072
partition die                109.296 x 72.900 um  128.304 x 86.400 um
partition utilization        61.8%                62.0% at the floorplan
top die                      279.072 x 419.040 um 317.088 x 475.740 um
channels                     9.180 um             8.640 um
margins north and south      50.220, 49.680 um    52.380, 51.840 um
SRAM columns (y)             61.920 to 357.120 um 48.000 to 427.680 um
============================ ==================== ====================

2 Partition
===========

The partition met timing at every stage. The table gives the flow's
reports, setup at SS and hold as the worst of both modes at SS and FF.

=============== ========== ========== ======== ============
Stage           Setup (ps) Hold (ps)  Cells    Area (um2)
=============== ========== ========== ======== ============
placement       +63.2      +10.9      43,165   6,733.3
clock tree      +32.7      +10.0      43,946   6,863.8
global route    +46.4      +8.6       44,076   6,870.8
finish          +48.4      +10.1      44,107   6,873.2
=============== ========== ========== ======== ============

The worst path at the finish stage lies in the FIR's adder trees, as at
four windows. The tap sum of 48 terms fits the same five FIR stages
(specification, section 13.2), so no stage was added.

3 Top
=====

The top reached the finish stage at +8.8 ps of setup and +10.1 ps of hold.
Its worst paths were the lane inputs of the east column, from the west
edge pins across the spine to the partitions' north edge pins.

::

    Startpoint: lane4_data[24] (input port clocked by lane4_clk)
    Endpoint: u_lane4 (rising edge-triggered flip-flop clocked by lane4_clk)
      526.0  694.6 v input external delay
       52.3  763.0 v rebuffer7563/Y (BUFx2_ASAP7_75t_L)
       44.2  807.2 ^ rebuffer9630/Y (INVx1_ASAP7_75t_L)
       50.6  857.8 v rebuffer9631/Y (INVx1_ASAP7_75t_L)
       48.6  906.4 v hold11179/Y (BUFx4_ASAP7_75t_L)
       ...   (six more hold buffers)
                8.8   slack (MET)

The same input has +124 ps of hold at SS and +51.5 ps at FF. Global route
padded it for hold on estimated wires, and the long wire then took the
repeaters in front of the padding, so the path carries about 50 ps more
than hold needs at FF. At four windows the die is 38 um narrower and the
same path kept +110 ps.

The spare groups of the 3 x 6 grid stood in the centre strip, so the
spine's outer strips and the lane input channels were far from any group:
median reach 22.3 um, 49% of the top's cells within 22 um, 84% within
44 um, the farthest 196.6 um at the west edge.

Both are dealt with in the closure pass (runs/2026-12-26-w6-closure.rst).

4 Partition sign-off
====================

The partition's first sign-off run (``make WINDOWS=6 LEVEL=rc_lane
level-signoff``) passed every check of layout, timing, power and drop, and
failed in the bench:

::

    FAIL  bench        12 of 14 items passed
      fail run/test=resets: read of unmapped 0030 gave 00 00000000
      fail run/test=step_clamp: TAP_VALUE 00000000 for lane 3 tap 48 matches no recent tap value
    FAIL  gatesim      15 of 20 items passed
      fail final/test=workload: fails from seed3: vector word 363 lane 5: expected ... fa6f3d9d8, got ... fa6efd7d7

The first two are faults of the bench at six windows. Its register check
took 0x0030 for an unmapped address, which is WIN_DELAY 4 at six windows,
and step_clamp's fifth read asked for tap 48. The derivative's bench patch
now uses 0x0038 and reads WIN_DELAY 4 and 5 with the other registers, and
step_clamp's read wraps within the taps (commits 657083c and 702ebb4).
The third came from the patched copy being rebuilt while the run read its
vectors (runs/2026-12-26-w6-gatesim.rst).
