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
