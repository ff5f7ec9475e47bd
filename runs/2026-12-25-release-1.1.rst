.. ==========================================================================
.. 2026-12-25-release-1.1.rst
.. Sign-off of both grades for release 1.1
.. ==========================================================================

=======================================
Sign-off of both grades, release 1.1
=======================================

1 Record runs
=============

The 1.1 GHz layouts of commit c1770e0 were signed off with ``signoff run
--record`` in the working tree (``make GRADE=1100 grade-signoff``), which
added the rows of rc_lane_1100 and alunite_rc_1100 to runs/signoff.csv.
That run found the power workload at the bench's default period of 1 ns;
after commit 856a292 passed +period_ns=0.909, the partition's run was
repeated in full with --record (SIGNOFF PASS rc_lane_1100: 27 passed), and
the top's power and drop with --only. The top's power stayed open, as
section 3 gives. The 1.0 GHz rows are those of release 1.0, since both
levels rebuild to the same DEF.

2 Release run
=============

A clean checkout of commit 121b70a, with build/ linked to an empty folder,
ran one ``make signoff`` with 4 sign-off jobs and 8 flow threads. It built
both levels of both grades from their sources, ran the four sign-off runs
and every own check of each grade, each on its bad input too. It ran
without --release, which would refuse the top's open items at 1.1 GHz.

The run took 9,017 s and ended with exit 0. The verdicts are given below.

================== ================================================================
Configuration      Verdict
================== ================================================================
rc_lane            SIGNOFF PASS rc_lane: 28 passed
alunite_rc         SIGNOFF PASS alunite_rc: 30 passed
rc_lane_1100       SIGNOFF PASS rc_lane_1100: 28 passed
alunite_rc_1100    SIGNOFF OPEN alunite_rc_1100 (not signed off): 28 passed; open:
                   power, ir
================== ================================================================

The main figures of the four runs are given below.

============================ ============ ============ ============== ===============
Figure                       rc_lane      alunite_rc   rc_lane_1100   alunite_rc_1100
============================ ============ ============ ============== ===============
period                       1.0 ns       1.0 ns       909 ps         909 ps
setup slack, worst           +52.7 ps     +104.4 ps    +43.0 ps       +11.6 ps
hold slack, worst            +9.7 ps      +7.4 ps      +9.5 ps        +7.3 ps
cells, synthesized           28,488       14,322       29,178         14,561
cell area                    4,916.3 um2  3,110.9 um2  4,907.4 um2    3,156.0 um2
power at the workload        20.9 mW      271.6 mW     22.0 mW        open
============================ ============ ============ ============== ===============

The 1.0 GHz figures equal those of release 1.0 to the last digit, and the
1.1 GHz figures those of the record runs. The own checks gave the figures
below.

============================ ========================== ==========================
Own check                    1.0 GHz                    1.1 GHz
============================ ========================== ==========================
flat timing, setup and hold  +55.8 ps, +3.1 ps          +3.3 ps, +10.0 ps
core_clk insertion, skew     469 ps, 39 ps at SS        455 ps, 32 ps at SS
Gray bus spread, pin delay   46 ps, 81 ps at SS         53 ps, 89 ps at SS
SLVT share                   0%                         4.2%
scan flush, reset from X,    pass                       pass
sdc-figures, shift proof
20-reset report              13 cycles, spread 0        not run (shared RTL)
power and drop stand-in                                 280.3 mW, 1.48%
============================ ========================== ==========================

3 What stays open
=================

The top's power and static drop at 1.1 GHz stand in signoff/pending. The
testbench, which is locked for this grade, derives scan_clk from the core
period (ten core periods) in every run. At +period_ns=0.909 scan_clk runs
at 9.09 ns, and sign-off takes power only from a workload whose other
clocks run at their signed-off period or slower, 10 ns for scan_clk:

::

    fail period/scan_clk: the workload test=workload +period_ns=0.909 runs scan_clk
    at 9.09 ns, and the mode func signs it off at 10 ns; pass the bench that period
    in power.workload

In functional mode test_mode is low and every clock mux deselects
scan_clk, so its rate does not change the functional activity. In place of
the open items, ``make GRADE=1100 power-stand-in`` runs sign-off's power
and drop checks on the 1.1 GHz layout with the 1.0 GHz configuration and
workload: 280.3 mW and 1.48% of drop, which the clock raises to about
1.63% at 1.1 GHz, against the top's share of 2%. The partitions count
with the 21.98 mW of their own 1.1 GHz run there.

The top's sign-off run reports the lane inputs without the reference pin
of their input delays, about 145 ps optimistic on those paths
(Alunite-RC integration notes, section 8). The flow's timer, flat timing,
make lane-pin-timing and the hand-off read-back time them with it, and
pass; the read-back's worst top path at 1.1 GHz is a lane input at
+6.8 ps.

``make handoff`` then built both levels' packages at both grades in 164 s
on the same checkout, and every read-back passed. The functional setup at
SS read back as below, against sign-off's figure.

============ ============ ============ ============ ==========
Level        Grade        Read back    Sign-off     Tolerance
============ ============ ============ ============ ==========
rc_lane      1.0 GHz      +52.73 ps    +52.74 ps    20 ps
alunite_rc   1.0 GHz      +99.35 ps    +104.39 ps   20 ps
rc_lane      1.1 GHz      +42.99 ps    +42.99 ps    18.18 ps
alunite_rc   1.1 GHz      +6.83 ps     +11.56 ps    18.18 ps
============ ============ ============ ============ ==========

Not run: --release at either grade, and any corner beyond SS, TT and FF.
