.. ==========================================================================
.. 2026-12-26-release-1.2.rst
.. Sign-off of all three builds for release 1.2
.. ==========================================================================

=============================================
Sign-off of all three builds, release 1.2
=============================================

1 Run
=====

A clean checkout of commit 9272402, with its build folder empty, ran one
``make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8``. It built the
1.0 GHz layouts of release 1.0, ECO 1 on them and the 1.1 GHz grade, and
ran ``signoff run --release`` on each of the six configurations, each
followed by the project's own checks of its build. It took 7,768 s.

================== ================================ ==============================
Configuration      Verdict                          Build
================== ================================ ==============================
rc_lane            SIGNOFF PASS, 28 passed          1.0 GHz, revision 0x01
alunite_rc         SIGNOFF PASS, 30 passed          1.0 GHz, revision 0x01
rc_lane_eco1       SIGNOFF PASS, 29 passed          ECO 1, revision 0x02
alunite_rc_eco1    SIGNOFF PASS, 31 passed          ECO 1, revision 0x02
rc_lane_1100       SIGNOFF PASS, 28 passed          1.1 GHz, revision 0x01
alunite_rc_1100    SIGNOFF PASS, 30 passed          1.1 GHz, revision 0x01
================== ================================ ==============================

The verdict lines of the six runs were these.

::

    SIGNOFF PASS rc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rc_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rc_lane_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of each build passed and failed on its bad input: scan
flush through every chain, reset from X, flat timing, the clock report,
lane-pin timing, sdc-figures, the Gray report, check-final, the shift
proof, the 20-reset report at 1.0 GHz, and for ECO 1 the equivalence of
both final netlists with the patched RTL, the patched model's tests and
negative_rail on the patched and the released RTL. The last lines of the
three builds were these.

::

    signoff: at 1000 MHz every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at ECO 1 every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at 1100 MHz every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed

signoff/pending is empty. The final DEF of each of the six levels equals
that of the working runs of runs/2026-12-26-eco1.rst and
runs/2026-12-26-1100-dont-use.rst (cmp), and the 1.0 GHz DEFs equal
release 1.0's, so the figures of those records and of the README are the
figures of this run.

2 Hand-off
==========

``make handoff`` does not run under ``make signoff``. It ran afterwards in
the same folder, on the checkout moved to commit b74d57d, whose
changes since 9272402 touch no stage of the flow (the hand-off's matching
of package files to the sign-off run's inputs, its bad case, and
documents), so nothing was rebuilt. It built and read back the packages of
both levels of all three builds in 254 s, every check passing. The top's
functional setup at SS read back against sign-off is given below; the
read-back times the lane inputs from their reference pin, which sign-off
drops (integration notes, section 8).

============ ============= ============= =============
Build        Read-back     Sign-off      Tolerance
============ ============= ============= =============
1.0 GHz      +99.35 ps     +104.39 ps    20 ps
ECO 1        +99.35 ps     +104.84 ps    20 ps
1.1 GHz      +7.17 ps      +19.92 ps     18.18 ps
============ ============= ============= =============

3 Not run
=========

CI is not part of this run; a clean clone of commit a331d42 passed it in
558 s. The handoff's bad cases ran in that CI run.

4 Figures of the three builds
=============================

The table gives the targets against the measured figures of the three
builds of release 1.2, as the project's README gave them at commit 2be4269.
The 1.0 GHz figures come from the layout of release 1.0, the ECO 1 figures
from the ECO's layouts of commit 0145d01 and the 1.1 GHz figures from the
layout of commit a846364, all rebuilt to the same DEF by the clean run of
section 1. At 1.1 GHz the clock targets in ps are those of 1.0 GHz.

=========================== =================== =================== =================== =================== ==============================
Target                      Requirement         1.0 GHz, 0x01       ECO 1, 0x02         1.1 GHz, 0x01       Run
=========================== =================== =================== =================== =================== ==============================
clock period                1.0 ns; 909 ps      1.0 ns              1.0 ns              909 ps              constraints of both levels
setup, rc_lane              met at SS and FF    +52.7 ps            +39.0 ps            +42.2 ps            sign-off of rc_lane
hold, rc_lane               met at SS and FF    +9.7 ps             +9.7 ps             +9.7 ps             sign-off of rc_lane
setup, alunite_rc           met at SS and FF    +104.4 ps           +104.8 ps           +19.9 ps            sign-off of alunite_rc (views)
hold, alunite_rc            met at SS and FF    +7.4 ps             +7.4 ps             +4.7 ps             sign-off of alunite_rc (views)
setup, flat                 met at SS and FF    +55.8 ps            +23.9 ps            +10.9 ps            make flat-timing, both modes
hold, flat                  met at SS and FF    +3.1 ps             +3.1 ps             +8.4 ps             make flat-timing, both modes
static drop, rc_lane        1% (of 3% in all)   0.37%               0.37%               0.36%               sign-off of rc_lane
static drop, alunite_rc     2% (of 3% in all)   1.51%               1.51%               1.53%               sign-off of alunite_rc
power, alunite_rc                               271.6 mW            272.4 mW            295.5 mW            sign-off, workload, estimate
coverage, lines, branches   90%, 90%            98.9%, 98.0%        98.9%, 98.0%        98.9%, 98.0%        sign-off of rc_lane
mutants caught, all, ctrl   26 of 30, 14 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20  sign-off of rc_lane
core_clk insertion          600 ps or less      469 SS, 274 FF      469 SS, 275 FF      464 SS, 270 FF      make clock-report, flat
core_clk skew, flat         100 ps or less      39 SS, 26 FF        39 SS, 26 FF        26 SS, 18 FF        make clock-report, flat
core_clk skew, partition    80 ps or less       12.4 ps SS          12.4 ps SS          12.0 ps SS          make clock-report, flat
lane clock insertion        350 ps or less      222 ps SS           222 ps SS           220 ps SS           make clock-report
lane clock skew             80 ps or less       3.5 ps FF           3.5 ps FF           2.7 ps FF           make clock-report
Gray bus spread, delay      200 ps, 800 ps      46 ps, 81 ps SS     46 ps, 81 ps SS     54 ps, 89 ps SS     make gray-report
lane pins, hold             met, 0 to 450 ps    +28 SS, +10 FF      +28 SS, +10 FF      +26 SS, +11 FF      make lane-pin-timing, flat
cells, placed               about 224,000       274,744             276,304             276,456             make check-final
cells, synthesized                              242,226             241,203             247,985             8 x partition + top
SRAMs                       12                  12                  12                  12                  top floorplan
throughput                  32 samples a cycle  32                  32                  32                  bench, run workload
latency, lane pin to output 22 cycles or less   13                  13                  13                  bench, run workload
latency spread over resets  1 cycle or less     0                   0                   0                   bench, run phase
partition utilization       62%                 61.9% floorplan,    61.9% floorplan,    62.9% floorplan,    make check-final
                                                65.5% routed        65.8% routed        65.9% routed
channels                    10 um or less       9.18 um             9.18 um             9.18 um             make check-final
SLVT share                  28% or less         0%                  0%                  0.92%               make check-final
=========================== =================== =================== =================== =================== ==============================
