.. ==========================================================================
.. 2026-12-27-lane-pin-check.rst
.. Lane pin timing timed the constraints' budget in place of its own
.. ==========================================================================

=====================================================
Lane pin timing of the flag clear pass
=====================================================

1 Failing check
===============

make lane-pin-timing times the lane data and marker inputs of the flat top
from the rising edge at each laneK_clk pin: the data change 0 ps (hold)
to 450 ps (setup) after that edge. Since the flag clear pass it passed
with setup figures about 225 ps below those of release 1.0 on the same
partition layouts. In the clean checkout of commit 6a2332b the 1.0 GHz
build read +91.2 ps at SS and +256.0 ps at FF, where release 1.0 had read
+318.4 ps and +412.0 ps. Every setup path of the report started behind a
clock tree and 526 ps late.

::

   0.0    0.0   clock lane0_clk (rise edge)
 116.9  116.9   clock network delay (propagated)
 526.0  642.9 v input external delay

2 Cause
=======

The flag clear pass gave the lane inputs' maximum in the functional
constraints on laneK_clk with the driver of the partition's lane_clk pin as
reference pin and 450 ps plus the partition's lane_clk insertion (526 ps at
1.0 GHz), and their minimum on the virtual laneK_pin_clk. The check's own
constraints (flow/lane_pin_constraints.tcl) then set 450 ps on laneK_clk
with -add_delay, so as to keep that minimum. With -add_delay on the same
clock the timer keeps the larger maximum and the reference pin that is
already set, so the check timed the constraints' budget, which counts from
the mean arrival at the capture registers, in place of its own. A netlist
of two buffers and a register in a scratch session gave the same: 526 ps
after the reference pin with -add_delay, and 450 ps from the clock edge
once unset_input_delay -max had removed the functional maximum first. The
hold half of the check was right throughout, since its minimum of 0 ps is
on laneK_pin_clk, whose edge is that at the pin.

3 Fix
=====

The check's constraints remove the functional maximum of each lane input
before they set their own. flow/flat_check.py now holds every lane path to
its launch: a setup path must start on laneK_clk with no clock network
delay ahead of the port and an input external delay of 450 ps, and a hold
path on laneK_pin_clk at 0 ps. It fails the reports of the clean checkout
above, and lane-pin-timing-bad feeds it a copy in which one setup path
starts at 526 ps. No layout, constraint of the design or sign-off run
changes.

The table gives the worst slack over the eight lanes of every build in
the clean checkout of commit 6a2332b, before the fix (its make signoff,
and for the low-power build its own checks run again alone) and after it (make lane-pin-timing on the same checkout, with commit
30c29c1 and its bad input). The working tree gave the same figures after
the fix.

=============== ================ ================ ================ ================
Build           Setup SS (ps)    Setup FF (ps)    Hold SS (ps)     Hold FF (ps)
                before, after    before, after
=============== ================ ================ ================ ================
1.0 GHz         +91.2, +315.1    +256.0, +407.9   +32.8            +10.6
1.1 GHz         +13.4, +232.3    +173.7, +321.2   +21.2            +11.2
ECO 1           +91.2, +315.1    +256.0, +407.9   +32.8            +10.6
revision 0x02   +100.7, +303.0   +262.4, +412.0   +27.8            +10.3
ECO 2           +100.7, +303.0   +262.4, +412.0   +27.8            +10.3
six windows     +40.6, +284.8    +233.6, +403.9   +36.0            +10.7
low-power       +28.9, +288.0    +212.9, +402.9   +24.8            +10.6
=============== ================ ================ ================ ================

The hold figures did not change. At 1.1 GHz the check had come within
13.4 ps of failing on a budget that was not its own.

4 Not checked
=============

The make signoff of the clean checkout ran the check before the fix, so
in that run lane-pin-timing passed on the constraints' budget. The fixed
check ran afterwards on the same checkout and layouts, not inside a make
signoff.
