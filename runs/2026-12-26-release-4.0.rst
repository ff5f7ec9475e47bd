.. ==========================================================================
.. 2026-12-26-release-4.0.rst
.. Release 4.0: the low-power build
.. ==========================================================================

=====================================================================
Release 4.0: the low-power build
=====================================================================

1 Run
=====

A clean checkout of commit 02390e8, with build/ empty, ran one command:

.. code-block:: sh

   make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=8

It took 3,868 s and ended with exit 0. It built both levels of the
low-power build from their sources to GDS and views, ran sign-off with
``--release`` on the partition and then on the top, and then every own
check of the build, each also on its bad input. Beside it, make
release-defs rebuilt the final DEFs of release 1.0, ECO 1, the 1.1 GHz
grade, the revision 0x02 base, ECO 2 and the six-window derivative.

.. code-block:: text

   SIGNOFF PASS rc_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: at low-power build of revision 0x03 every sign-off run ended in PASS, or OPEN on
            signoff/pending, and every own check passed
   PASS release_defs: 12 final DEFs equal their releases'

Both levels met their power goals in the release runs: 17.176 mW against
18.2 mW and 223.104 mW against 245.0 mW, and their die-area goals of
7,457 and 110,462 um2. The final DEFs equal those of the working runs
(sha256 eb3a7702... and 592fa1da...), so the figures of the first-pass
record stand. The twelve earlier DEFs equal runs/release-3.0-defs.sha256,
whose sums come from release 3.0's clean run of commit 27a490a.

2 Own checks
============

Every own check of the build passed: scan flush of both levels (20
chains, 53,667 flops at the top), reset X, flat timing, the clock report,
lane pin timing, the SDC figures, the Gray report, check-final, the shift
proof, the model's tests on the copy, the final equivalence (partition
against revision 0x03's RTL, EQUIVALENT in mode reset; top against its own
RTL, EQUIVALENT), the 20-reset report, the crossing runs of revisions 0x01
and 0x03, the derivative and the build in both simulators, the cell
account (41 clock gates in the partition, 13 at the top with the cfg_clk
gate), the lane unit tests of five copies (23 or 24 passed, none failed),
the top unit tests of five copies (6 passed each) and own-checks-bad, in
which every check failed on its bad input.

ECO 1's and ECO 2's directed tests ran again, with the bench ahead of the
cell models (eco-tests-rerun):

.. code-block:: text

   PASS eco_test: negative_rail passes on the patched RTL
   PASS eco_test: negative_rail rejects the RTL the ECO starts from (carries -256)
   PASS eco_test: step_clamp passes on the patched RTL
   PASS eco_test: step_clamp rejects the RTL the ECO starts from

3 Hand-off
==========

Commit 1519be2 changes only the hand-off read-back, which held a lane
input of the top, timed with the reference pin of its input delay, against
sign-off's figure, which is timed without it. In the same checkout, on the
release run's databases, ``make handoff`` then built and read back both
packages of the build in 84 s:

.. code-block:: text

   pass  rc_lane func setup slack at SS 30.63 ps, sign-off 30.63 ps, +0.00 ps, tolerance 20 ps
   pass  alunite_rc func setup slack at SS 78.78 ps, sign-off 78.78 ps, +0.00 ps, tolerance 20 ps
   pass  alunite_rc func hold slack at SS 23.94 ps, sign-off 19.89 ps, +4.05 ps, tolerance 20 ps
   handoff: both packages built and read back at LOW_POWER=1

4 Not run
=========

The earlier builds' sign-off was not run again; their DEFs equal their
releases'. Their hand-off packages were not rebuilt: the hand-off checks
that a sign-off run read the constraints as they stand, and this release
changed the text of both functional SDCs. The top's netlist is proved
against its own RTL only (see the first-pass record).
