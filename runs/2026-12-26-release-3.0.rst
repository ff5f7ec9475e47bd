.. ==========================================================================
.. 2026-12-26-release-3.0.rst
.. Sign-off of the six-window derivative for release 3.0
.. ==========================================================================

===================================================
Sign-off of the six-window derivative, release 3.0
===================================================

1 Run
=====

A clean checkout of commit 27a490a, with its build folder empty, ran one
``make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8``. It built both
levels of the six-window derivative by the whole flow, ran ``signoff run
--release`` on rc_lane_w6 and then alunite_rc_w6, and then the
derivative's own checks. Beside it, ``make release-defs`` rebuilt the
final DEFs of the five earlier builds. The run took 4,046 s and
ended with make's exit status 0.

================== ================================ ==============================
Configuration      Verdict                          Build
================== ================================ ==============================
rc_lane_w6         SIGNOFF PASS, 28 passed          six windows, revision 0x03
alunite_rc_w6      SIGNOFF PASS, 30 passed          six windows, revision 0x03
================== ================================ ==============================

The verdict lines were these.

::

    SIGNOFF PASS rc_lane_w6: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alunite_rc_w6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of the derivative passed and failed on its bad input: scan
flush through every chain, reset from X, flat timing, the clock report,
lane-pin timing, sdc-figures, the Gray report, check-final, the shift
proof, the model's own tests on the patched copy, the directed test
upper_windows and its held-window copy, the 20-reset report, the crossing
runs in both simulators, the cell account of both levels and the lane unit
tests of every revision, and each bad-input check of own-checks-bad. The
last lines of the run were these.

::

    signoff: at six-window derivative of revision 0x03 every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed
    signoff: every build ran through and the earlier final DEFs equal release 2.0's; each level's last line gives its verdict

The final DEFs of both levels equal those of the working runs on commit
8ce10b2 (cmp), whose sign-off runs wrote the derivative's rows of
runs/signoff.csv, and the release run's figures lay within its record.

2 Earlier builds
================

``make release-defs`` rebuilt release 1.0, ECO 1, the 1.1 GHz grade, the
revision 0x02 base and ECO 2 from the same checkout, each partition with
its views and then the top, and held the ten final DEFs to the sums of
release 2.0's clean run (runs/release-2.0-defs.sha256).

::

    PASS release_defs: 10 final DEFs equal release 2.0's

Every stage that those builds run was redone, since their scripts and
make files changed content in this release, and each came to the same
DEF, so their sign-off of release 2.0 stands.

3 Hand-off
==========

``make handoff`` then built both packages of the derivative in
build/w6/handoff/ and read them back against the sign-off runs.

::

    handoff manifest: every check passed
    handoff: both packages built and read back at   WINDOWS=6

4 First release run
===================

A clean checkout of commit cf89f97 had run the same ``make signoff``
before, in 3,929 s. Both sign-off runs ended in SIGNOFF PASS (28 and 30
passed, the same verdict lines as above) and every earlier DEF equalled
release 2.0's. Two own checks missed:

::

    21 passed, 3 failed
    make[2]: *** [flow/eco.mk:52: eco-model-test] Error 1
    flow/grade.mk:59: *** WINDOWS is 6, and the derivative is built alone.  Stop.
    make[3]: *** [flow/lane_unit.mk:36: lane-unit-rev2] Error 2
    signoff: missed at six-window derivative of revision 0x03: eco-model-test lane-unit-revisions

Three of the model's own tests held the error after the LMS loop's first
update at four windows' value (34). Every window starts at delay 0, so
each moves the estimate, and at six windows the first update takes the
error to 31. The derivative's patch now gives that value from the window
count (commit 27a490a). The lane unit tests' make for revision 0x02
inherited WINDOWS=6 from the derivative's own checks and stopped; it now
sets every build variable afresh (commit 895570a), and a clean checkout of
895570a ran ``make WINDOWS=6 lane-unit-revisions`` in 418 s with every
revision passing. ``make handoff`` stopped for want of the derivative's
Gray report in runs/, which is committed from that run's own check. None
of the three changes is an input of a layout stage or of a sign-off run.

5 Not checked
=============

The record check of the two new configurations compares with the rows that
whole runs with ``--record`` wrote on the working build of commit 8ce10b2
ahead of the release (committed in cf89f97), since sign-off records no
figures in a release run. The earlier builds were
not signed off again, only held to release 2.0's DEFs.
