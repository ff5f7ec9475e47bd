.. ==========================================================================
.. 2026-12-27-signoff-pass.rst
.. Sign-off of the flag clear layouts of every build, with the release bars
.. ==========================================================================

=====================================================================
Sign-off of the flag clear layouts, with the release bars
=====================================================================

1 Runs
======

The layouts of the flag clear pass (runs/2026-12-27-flag-clear.rst) carry
the lane flag clear and the two constraint fixes. That pass signed off the
low-power build with ``signoff run --release``, the partitions of ECO 2
and the derivative with ``--release`` and their tops with ``--record``. The
other four builds' tops and partitions were not signed off on it. This
pass ran the whole sign-off of each level that was left, with
``--release``, one run at a time with twelve jobs, each partition ahead of
its top, on commits 3d9c4c0 to c53adb9, which change no stage but the
top's placement and the ECO 1 stage (section 2).

A run with ``--release`` compares its main figures with runs/signoff.csv,
and the new tops' figures had moved. Ahead of each top's whole run, a
partial run with three jobs renewed them (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,levels
--record``), beside the next whole run. The power check counts each
partition with the power of the partition's own whole run, so the partial
run came after it. The same partial run of the timing checks on each
partition gave the figures already recorded: the shift constraints' case
on the clock gates' test enables touches no partition of these builds,
which have no clock gates.

2 Mended on the way
===================

The 1.1 GHz configurations read the patched copy's design description
since the flag clear pass, whose bench runs carry the cases folder, so
that the run of the workload is named ``test=workload,cases=cases``. Their
power workload still named ``test=workload``, so the power and drop checks
of rc_lane_1100 found no run and stopped (SIGNOFF FAIL, 25 passed). The
workload is now named in full with the grade's period, and the partition's
power came out at its recorded 22.593 mW.

The 1.0 GHz top failed sign-off's port buffer check: the test_mode port
met logic with no buffer between (SIGNOFF FAIL alunite_rc, 29 passed,
every figure within its bar). buffer_ports leaves test_mode out, since the
constraints hold it by case analysis, and the test_mode tree's repair in
the new layout had left the cfg_clk gate's test enable, an AO21 and an OR2
on the port's own net beside the tree's root inverter. ECO 1's top, made
on it, had the same net. The run of ECO 1's top was stopped. The top's
placement now puts such loads behind a BUFx4 of their own, kept through
the later repairs (flow/top_place.tcl), and a top whose port drives only
buffers or inverters is placed as before: the tops of the 1.1 GHz grade,
the revision 0x02 base, ECO 2, the derivative and the low-power build came
out with the same DEFs. The 1.0 GHz top was laid out again from
placement, and ECO 1 again on it; runs/2026-12-27-defs.sha256 holds their
new sums. The flow's last timing of the new 1.0 GHz top reads +41.7 ps of
setup and +10.1 ps of hold.

ECO 1's top on the new base then failed its frozen check and would have
failed its goals: the list of removed cells still named the gates of the
release 1.0 base, and the stage added 215 cells against the goal of 200,
73 of them hold buffers in a chain behind the test_mode port. The top's
shift constraints set test_mode on the loads of its buffer tree as they
stand when the constraints are read, so the stage's new cone cell on the
tree was timed from the port (-998.7 ps of hold at axi_rdata[1]), a path
that sign-off, reading the constraints on the final netlist, holds
constant. The stage now gives new tree loads the same case before its
repair, and reads a port after its port buffer, as the release logic
reads it, so that the cone meets no port directly (flow/eco.tcl). The
stage then added 144 cells, removed 47 and rerouted 374 nets (sign-off's
counts), with 2 hold buffers; the frozen list is renewed from the stage's
change report. ECO 1's partition came out with the same DEF.

3 Results
=========

The table gives each configuration's last line and main figures, from the
report of its whole run with ``--release``; drop is the worse of VDD and
VSS. ECO 2's partition and the low-power build's two levels ran with
``--release`` in the flag clear pass, on the same DEFs.

=================== ============ ====== ========== ========= ========= ========== ======
Configuration       Verdict      Passed Setup (ps) Hold (ps) Power     Drop       Wall
=================== ============ ====== ========== ========= ========= ========== ======
rc_lane             SIGNOFF PASS 28     +52.7      +9.7      20.91 mW  0.37%      9.8 m
rc_lane_eco1        SIGNOFF PASS 29     +39.0      +9.7      21.00 mW  0.37%      11.6 m
rc_lane_1100        SIGNOFF PASS 28     +42.2      +9.7      22.59 mW  0.36%      8.9 m
rc_lane_rev2        SIGNOFF PASS 28     +54.2      +7.8      20.23 mW  0.32%      9.0 m
alunite_rc          SIGNOFF PASS 30     +58.9      +5.9      271.60 mW 1.42%      21.7 m
alunite_rc_eco1     SIGNOFF PASS 31     +57.4      +5.9      272.35 mW 1.42%      19.9 m
alunite_rc_1100     SIGNOFF PASS 30     +11.2      +5.5      295.60 mW 1.53%      24.1 m
alunite_rc_rev2     SIGNOFF PASS 30     +94.9      +6.7      266.16 mW 1.37%      26.2 m
alunite_rc_eco2     SIGNOFF PASS 31     +94.9      +4.3      265.44 mW 1.36%      26.3 m
alunite_rc_w6       SIGNOFF PASS 30     +39.4      +6.6      366.14 mW 1.50%      31.4 m
=================== ============ ====== ========== ========= ========= ========== ======

rc_lane_1100's wall time is that of its second run. The tops' setup
margins are those that the lane input budget on the reference pin gives
(runs/2026-12-27-flag-clear.rst, section 1): the 1.0 GHz top's worst path
at sign-off is an AXI input into the cfg_clk registers. The synthesized
cells of the tops moved with the flag clear by +78 (1.0 GHz), +52
(1.1 GHz), -22 (ECO 1) and -234 (revision 0x02 base) against the figures
of their releases; the cause was not traced.

The last lines of the whole runs:

.. code-block:: text

   SIGNOFF PASS rc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rc_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rc_lane_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rc_lane_rev2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS alunite_rc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS alunite_rc_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS alunite_rc_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS alunite_rc_rev2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS alunite_rc_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS alunite_rc_w6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4 Own checks and hand-off
=========================

The own checks ran again on the builds whose layouts changed: scan flush
of both levels, reset X, flat timing, the clock report, lane pin timing,
the SDC figures, the Gray report and check-final of the 1.0 GHz grade and
ECO 1, and ECO 1's proof of both final netlists against its patched RTL,
all passing, the last on ECO 1's final layout. On commit e77ecdd, ``make
GRADE=1000 grade-own-checks`` and ``make ECO=1 grade-own-checks`` then
ran every own check of both builds, each on its bad input too, side by
side in 346 and 379 s, and both ended in 'every own check passed'. On the new 1.0 GHz top, flat timing reads +41.7 ps of setup
(an AXI input into the cfg_clk registers, func SS) and +10.0 ps of hold
(FF), the flat core_clk skew is 23.4 ps at SS and 17.8 ps at FF, the lane
pins' hold +32.8 ps at SS and +10.6 ps at FF, and the largest Gray bus
spread at the top 47.3 ps at SS. On ECO 1's, flat setup is +23.9 ps, as at
its release, on the partition's new cone. The other builds' layouts and
own-check results are those of the flag clear pass. The committed Gray
reports had been those of the layouts before that pass; each is now the
report of its build's current layout, which the hand-off carries.

``make handoff`` built and read back both packages of every build on
these layouts, on commit 18eaa39 with a clean tree, in 687 s (three
threads, beside a CI run), with the kit's libraries as shipped; every
slack read back
lies within 0.20 ps of sign-off's (the partition's functional hold at SS
in the revision 0x02 base, 26.78 against 26.58 ps).

5 Not done
==========

No clean checkout has run ``make signoff`` over the seven builds on these
commits; the runs above were made one level at a time in the working tree,
so they show that each layout passes, not that the committed files rebuild
and pass in one run. Measured here, a partition's whole run took 9 to 12
minutes and a top's 22 to 31 at twelve jobs, so that run takes about four
and a half hours once each build's own checks run beside the next build's
sign-off, which make signoff now does. The causes of the tops' moved
synthesized cell counts, of the flow's 10.7 ps of optimism on the core_clk
to cfg_clk hold and of the timer's warning 1521 on the shift constraints
were not traced.
