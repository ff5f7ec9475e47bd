.. ==========================================================================
.. 2026-12-27-clean-signoff.rst
.. make signoff of all seven builds from a clean checkout
.. ==========================================================================

=====================================================================
make signoff of all seven builds from a clean checkout
=====================================================================

1 Run
=====

A clean clone of commit 6a2332b, with build/ linked to an empty folder,
ran one command:

.. code-block:: sh

   make signoff SIGNOFF_RECORD=--release SIGNOFF_JOBS=11

From 16:23 to 20:09 UTC it built every level of the seven builds from
their sources to GDS and views and ran ``signoff run --release`` on each,
partition ahead of top, and each build's own checks beside the next
build's runs. Every one of the fourteen levels ended in SIGNOFF PASS. The
own checks of six builds passed, each also on its bad input. The disk
then filled up in the last build's own checks, and the run ended there
without its closing lines. Beside the working tree's own build folder of
60 GB it had 60 GB free at the start, and the clean build folder holds
65 GB once complete. The log of every level kept its verdict line.

.. code-block:: text

   SIGNOFF PASS rc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rc_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff: at 1000 MHz every own check passed

The table gives each level's verdict and main figures, from the
run's own reports, with the time at which its report was written.

================= ======= ====== ========== ========= ========== ======== =====
Level             Verdict Passed Setup (ps) Hold (ps) Power (mW) IR drop  Ended
================= ======= ====== ========== ========= ========== ======== =====
rc_lane           PASS    28     +52.7      +9.7      20.91      0.37%    16:31
alunite_rc        PASS    30     +58.9      +5.9      271.60     1.42%    16:54
rc_lane_eco1      PASS    29     +39.0      +9.7      21.00      0.37%    17:02
alunite_rc_eco1   PASS    31     +57.4      +5.9      272.35     1.42%    17:24
rc_lane_1100      PASS    28     +42.2      +9.7      22.59      0.36%    17:32
alunite_rc_1100   PASS    30     +11.2      +5.5      295.60     1.53%    17:53
rc_lane_rev2      PASS    28     +54.2      +7.8      20.23      0.32%    18:01
alunite_rc_rev2   PASS    30     +94.9      +6.7      266.16     1.37%    18:21
rc_lane_eco2      PASS    29     +54.2      +7.8      20.14      0.32%    18:29
alunite_rc_eco2   PASS    31     +94.9      +4.3      265.44     1.36%    18:49
rc_lane_w6        PASS    28     +51.6      +8.9      28.63      0.57%    18:59
alunite_rc_w6     PASS    30     +39.4      +6.6      366.14     1.50%    19:25
rc_lane_lp        PASS    28     +30.6      +9.4      17.18      0.29%    19:32
alunite_rc_lp     PASS    30     +28.3      +2.7      223.13     1.06%    19:52
================= ======= ====== ========== ========= ========== ======== =====

Every figure equals that of the working tree's runs of
runs/2026-12-27-signoff-pass.rst and runs/2026-12-27-flag-clear.rst. The
twelve final DEFs of the six earlier builds equal
runs/2026-12-27-defs.sha256 (sha256sum -c, 12 OK), and the low-power
partition's equals its release's (eb3a7702...). The low-power top's DEF
has no stored sum; its figures equal the flag clear pass's.

2 Own checks
============

The own checks of the 1.0 GHz grade, ECO 1, the 1.1 GHz grade, the
revision 0x02 base, ECO 2 and the derivative passed in the run, each
ending in its closing line, such as "signoff: at six-window derivative
of revision 0x03 every own check passed". The 20-reset report was made
again on the current RTL and came out unchanged (13 cycles after every
reset, all lanes aligned). The scan flush of the 1.0 GHz top found 20
chains and 53,693 flops on them, 26 more than release 1.0's, which are the
flag clear's registers.

The low-power build's own checks stopped on write errors once the disk
was full. Their outputs were removed, space was freed outside the clean
checkout's build folder, and the same checkout then ran them alone:

.. code-block:: sh

   make LOW_POWER=1 grade-own-checks

It ended with exit 0 in 1,233 s and "signoff: at low-power build of
revision 0x03 every own check passed". Among them were the final
equivalence of both levels (EQUIVALENT), the crossing runs, the lane and
top unit tests of every copy and both ECOs' directed tests, and every bad
input failed as it must.

3 Checks after the run
======================

The lane pin timing of this run timed the constraints' budget in place of
its own (runs/2026-12-27-lane-pin-check.rst). After the run the checkout
took the fix and ran ``make lane-pin-timing`` and
``lane-pin-timing-bad`` on every build's layouts. Every build passed with the figures of that record, and its bad input
failed as it must.

``make handoff`` then built and read back both packages of all seven
builds on the same checkout. It took 452 s with eight threads a timing session and ended with
"handoff: both packages built and read back" for all seven builds, on
commit 81aaa1a, which changes documents and own checks only. All 35
read-backs passed, every slack within 0.20 ps of sign-off's, and the
1.0 GHz top's timing view gives the axi_aclk insertion of the integration
notes (534.2 to 551.6 ps at SS, 311.2 to 320.3 ps at FF).

4 Not met
=========

The run ended on the full disk, so no single make signoff has given
SIGNOFF PASS at every level together with every own check: the low-power build's
own checks, the fixed lane pin timing and the hand-off came from later
commands on the same checkout and build folder. The run's last step,
make release-defs over the builds that it leaves out, named none here and
failed on the full disk, so the twelve DEFs were compared with sha256sum
as section 1 gives. A make signoff of all seven builds needs about 65 GB
of free disk for its build folder.
