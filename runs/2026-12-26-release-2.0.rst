.. ==========================================================================
.. 2026-12-26-release-2.0.rst
.. Sign-off of all five builds for release 2.0
.. ==========================================================================

=========================================
Sign-off of all five builds, release 2.0
=========================================

1 Run
=====

A clean checkout of commit f7661c2, with its build folder empty, ran one
``make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8``. It built the
1.0 GHz layouts of release 1.0, ECO 1 on them, the 1.1 GHz grade, the
revision 0x02 base and ECO 2 on it, and ran ``signoff run --release`` on
each of the ten configurations, each build followed by the project's own
checks. It took 13,480 s and ended with make's exit status 0.

================== ================================ ==============================
Configuration      Verdict                          Build
================== ================================ ==============================
rc_lane            SIGNOFF PASS, 28 passed          1.0 GHz, revision 0x01
alunite_rc         SIGNOFF PASS, 30 passed          1.0 GHz, revision 0x01
rc_lane_eco1       SIGNOFF PASS, 29 passed          ECO 1, revision 0x02
alunite_rc_eco1    SIGNOFF PASS, 31 passed          ECO 1, revision 0x02
rc_lane_1100       SIGNOFF PASS, 28 passed          1.1 GHz, revision 0x01
alunite_rc_1100    SIGNOFF PASS, 30 passed          1.1 GHz, revision 0x01
rc_lane_rev2       SIGNOFF PASS, 28 passed          base, revision 0x02
alunite_rc_rev2    SIGNOFF PASS, 30 passed          base, revision 0x02
rc_lane_eco2       SIGNOFF PASS, 29 passed          ECO 2, revision 0x03
alunite_rc_eco2    SIGNOFF PASS, 31 passed          ECO 2, revision 0x03
================== ================================ ==============================

The verdict lines of the four new configurations were these.

::

    SIGNOFF PASS rc_lane_rev2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rc_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of each build passed and failed on its bad input: scan
flush through every chain, reset from X, flat timing, the clock report,
lane-pin timing, sdc-figures, the Gray report, check-final, the shift
proof, the 20-reset report at 1.0 GHz, the model's own tests, and for each
ECO the equivalence of both final netlists with the patched RTL and its
directed test on the patched RTL and on the RTL it starts from. The last
lines of the five builds were these.

::

    signoff: at 1000 MHz every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at ECO 1 on the release 1.0 layout every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at 1100 MHz every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at revision 0x02 base every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: at ECO 2 on the revision 0x02 base layout every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed

signoff/pending is empty. The final DEF of each of the ten levels equals
that of the working runs (cmp), and the DEFs of release 1.0, ECO 1 and
the 1.1 GHz grade equal those of release 1.2's clean run, so the figures
of the earlier records stand.

2 ECO 2 on sign-off
===================

Sign-off held both ECO 2 levels to the base's ports, pins, pin order,
outline, clock tree, placement and base layers, each with 0 changes.

=================== ============ ============ ============ ============ ==============
Level               cells_added  cells_moved  cells        nets         Bound of nets
                    and removed               resized      rerouted     rerouted
=================== ============ ============ ============ ============ ==============
rc_lane_eco2        0 and 0      0            0            10           20
alunite_rc_eco2     0 and 0      0            0            11           20
=================== ============ ============ ============ ============ ==============

3 Hand-off
==========

``make handoff`` then built and read back the packages of all five builds
in 500 s, on commit f7661c2, and ended with "handoff: both packages built
and read back at GRADE=1000 ECO=1 GRADE=1100 REV=2 ECO=2". The top's
functional setup at SS read back against sign-off is given below.

============ ============= ============= =============
Build        Read back     Sign-off      Tolerance
============ ============= ============= =============
1.0 GHz      +99.35 ps     +104.39 ps    20 ps
ECO 1        +99.35 ps     +104.84 ps    20 ps
1.1 GHz      +7.17 ps      +19.92 ps     18.18 ps
base 0x02    +101.79 ps    +101.79 ps    20 ps
ECO 2        +101.73 ps    +101.73 ps    20 ps
============ ============= ============= =============

The base and ECO 2 read back at sign-off's figure, since their worst
functional path is a top path and not a lane input (Alunite-RC
integration notes, section 8). The packages of the base and ECO 2 were
written again on commit 65dba9f, after the Gray bus reports of those builds
in runs/ were replaced by this run's (``make REV=2 handoff`` and ``make
ECO=2 handoff``, 75 s each), and read back again with every check passing.

4 Not run
=========

The CI of commit f7661c2 ran beside this run on a clean clone and passed
in 595 s. Later commits change documents, the two new builds' Gray bus
reports, taken from this run's own checks, and the text of ``make help``.
