.. ==========================================================================
.. 2026-12-26-phase-drift.rst
.. Phase and drift runs of the top testbench in two simulators
.. ==========================================================================

=========================================
Phase and drift runs of the top testbench
=========================================

1 Runs
======

The phase run (+test=phase +seed=1) and the drift run (+test=drift +seed=7)
of the top-level testbench move every lane clock against core_clk, so they
exercise the elastic buffers, the lane state synchronizers and the reset
synchronizers. Sign-off's bench check passes both. Run as the ECO directed tests
are run, in the event-driven simulator with the kit's cell models of the
clock wrappers (without their specify blocks) and the SRAM models, the phase
run counted 2 errors and the drift run 31. The README's status list gives 32
for the drift run. Every repetition here, on 1, 2 and 4 simulation threads,
counted 31, of which the bench prints the first 30.

Below, "Verilator" is the simulator's Verilator-compatible build
(--binary --timing), and the installed Verilator 5.046 is named as such.

2 Failing checks
================

Both phase errors come from the directed cases at the end of the run, which
give every lane the same clock phase and fixed skews. Lane 5 sat one word
(4 samples) later than the other seven. The 20 random resets before them
passed, with a latency of 13 cycles after each.

::

    ERROR 5292100 word 158: equal lane phases: lane 5 at 4, lane 0 at 112
    ERROR 5485100 word 160: directed wrap case: lane 5 at position 10, wanted 6

The drift run failed first at the rejoin that follows the five-word drift
towards underflow, and most later checks failed after it.

::

    ERROR 2783000 word 2760: lane 5 did not rejoin within 400 cycles
    ERROR 2955100 word 2932: lanes rejoined after drift with target 123, errors 00100000
    ERROR 3461100 word 3438: lane 0 status 000182f9 after five words of drift, only bit 17 expected

The table groups the 30 printed errors of the drift run by check.

============================================= ======================= ================== ========
Check                                         Lanes                   Words              Errors
============================================= ======================= ================== ========
rejoin after a lane reset                     5, then 0 2 4 5 6 7     2760, 4635 to 6635 7
target and alignment errors after the rejoin  5, then 0 2 4 5 6 7     2932, 6806         2
overflow flag after five words of drift       all eight               3438 to 3480       8
write-one-clear of the flag                   1                       3494, 3508         2
flags clear after the return                  all eight               6640 to 6738       8
marker error flag after a missing marker      7                       7184, 7568         2
rejoin after the lane 7 reset                 7                       8809               1
============================================= ======================= ================== ========

3 Cause
=======

The bench sets no timescale of its own. It gets the 1 ns/1 ps that the
design description gives the simulators only if no timescale directive is
in force where it is compiled. The ECO tests' file list names the kit's cell
models ahead of the bench, and every cell model file sets ``timescale
1ns/10ps``, so the bench and its scoreboard were compiled at 10 ps. Every
delay that the bench schedules was rounded to 10 ps, while the bench's own
bookkeeping kept the unrounded values.

In the drift run this changed the stimulus. The table gives the interval
between lane clock edges that each period set by the bench produced,
measured on lanes 0 and 2 in a scratch copy of the bench.

================= ===================== ======================
Period set (ns)   Interval at 1 ps      Interval at 10 ps
================= ===================== ======================
1.005             1.004                 1.000
1.010             1.010                 1.010
0.990             0.990                 1.000
================= ===================== ======================

So the two-word drift of lanes 2 and 6 did not happen, the five-word drift
towards underflow did, and the drift back did not. Every lane came back five
words later than it started, beyond the three words of drift that a rejoin
covers (Alunite-RC specification, section 4.3). Lane 5's delay then left
the range 0 to 71 and the lane was held with an alignment error. The
overflow half ran at 1.000 ns and raised no overflow flag on any lane.

In the phase run the bench skips a word when a phase step carries a lane
edge past a core period, and it decides so on the unrounded step. At
1272.73 ns lane 5's edge stood 0.73 ns after a core edge and took a step of
0.266843 ns. The bench added 0.996843 ns, under the period, and skipped no
word. The simulator rounded the delay to the next edge from 0.766843 ns to
0.77 ns and placed the edge at 1274.000 ns, in the next core period (at
1 ps it came at 1273.995 ns). From then on lane 5 carried its samples one
word later than the bench counted. At the directed cases its word count
stood at 21164 against 21168 on the other lanes, at the same edge time. The
random resets take such an offset into the skews, and the equal-phase cases
show it.

4 Experiments
=============

The table gives the experiments, each on the released RTL with the options
of the failing runs, in a scratch folder.

========================================================== ============= =============
Experiment                                                 Phase errors  Drift errors
========================================================== ============= =============
cell models ahead of the bench (the ECO tests' order)      2             31
the same on 1 and 2 simulation threads                     2             31
bench ahead of the cell models (the reset report's order)  0             0
the same with simulator seeds 1 to 3 on 1, 2 and 4 threads 0             0
cell models ahead, timescale forced to 1 ns/1 ps           0             0
bench ahead, a file that sets only 10 ps put before it     2             31
Verilator, cell models ahead of the bench                  2             31
Verilator, bench ahead of the cell models                  0             0
installed Verilator 5.046, cell models ahead of the bench  0             0
========================================================== ============= =============

In the sixth row the file holds only ``timescale 1ns/10ps`` and an empty
module, and the cell models follow the bench as in the passing order. Its
logs were identical to those of the first row, so the errors follow the
bench's precision and not the cell models. A copy of the bench with
``$printtimescale`` reported 1ns / 1ps in the passing order and 1ns / 10ps in
the failing one. The installed Verilator 5.046 does not carry the cell files'
directive into the bench in this set-up and passes both runs in either
order. It counted 4,884 and 5,316 words, against 4,897 and 5,329 in the
simulator. That difference was not investigated. Icarus could not compile
the RTL (variable lifetime overrides in lane_cancel, lane_fir, lane_lms and
lane_probe), so no Icarus run was made.

5 Why the design is not at fault
================================

The failure lies in the simulation set-up and is not a zero-delay race. The
bench changes the lane data 0.1 period after the lane edge and the transmit
words 0.1 period after the core edge, so no input changes on a clock edge.
The clock wrappers put one zero-delay AO22 on core_clk and on each lane
clock, and the clock gate adds its AND on cfg_clk. All of them settle
before any nonblocking assignment takes effect, and the passing and failing
lists hold the same models.

In the failing runs the design got another stimulus than the checks
describe, and it answered as the specification requires, since a lane five
words off is beyond the rejoin margin. In the 10 ps phase run lane 5's
edges also fell exactly on core_clk edges from 1274 ns until the next phase
step, and the resets of that stretch passed their checks. In silicon an edge
inside a synchronizer's aperture can resolve either way. The Gray write
pointer changes one bit per lane cycle, so a late capture reads the
previous pointer, which is the one word of synchronizer phase that the
16-sample margin covers (section 4.3). The pointer bus is bounded to 200 ps
of bit-to-bit spread and 800 ps of delay, and each word is read at least
two core cycles after it is written (section 7.3). The Gray bus report
(``make gray-report``) measures both on the layouts.

The crossing logic is the same in every build. ECO 1 changes lane_cancel
and top_axi_regs, ECO 2 changes lane_lms and top_axi_regs, and the
derivative changes alunite_pkg.

6 Fix
=====

The harness is fixed. ``make crossing-runs`` writes each file list with the
RTL and the bench ahead of the cell and SRAM models, and fails if a file
ahead of the bench sets a timescale. It runs the phase and drift tests in the
event-driven simulator and in Verilator on three sources, which are the
released RTL (revision 0x01), revision 0x03 at four windows (the ECO 2
copy) and revision 0x03 at six windows (the derivative's copy). The
released RTL is included because release 1.0 and the 1.1 GHz grade carry
it, and the runs take seconds. A run passes only on its ``BENCH PASS``, a
summary line with 0 errors and an exit status of 0.

``make crossing-runs-bad`` writes the released RTL's list in the failing
order. The order check names the first cell model, and both runs are
rejected.

::

    FAIL crossing_runs: .../asap7sc7p5t_INVBUF_RVT_TT_201020.v sets a timescale ahead of the bench in build/checks/crossing_runs/bad/rev01_w4.f
    FAIL crossing_runs: rev01_w4_event_phase: test phase: 4897 words checked, 2 errors, exit status 0
    FAIL crossing_runs: rev01_w4_event_drift: test drift: 9093 words checked, 31 errors, exit status 0

The reset report already lists the bench ahead of the cell models, so its
phase run is compiled at 1 ps. Its generator refused a log holding
``BENCH FAIL``, but no bad input showed it. The generator now also names the
bench's error count, and ``make reset-report-bad`` feeds it the phase log
of the failing run (tests/cases/reset_log_errors.txt). It is rejected with
three findings and no report is written.

7 Results
=========

The table gives the errors of each run, with the sources named by their
revision. The figures before the fix come from the failing order, run by
hand in the scratch folder with the options of ``make crossing-runs``, and
``make crossing-runs-bad`` repeats the event-driven pair on revision 0x01.
The figures after it come from ``make crossing-runs``, which took 25 s with
the six-window copy rebuilt.

================ ====== ============== ============== ============== ==============
Sources          Run    Event-driven   Event-driven   Verilator      Verilator
                        before         after          before         after
================ ====== ============== ============== ============== ==============
0x01, 4 windows  phase  2              0              2              0
0x01, 4 windows  drift  31             0              31             0
0x03, 4 windows  phase  2              0              2              0
0x03, 4 windows  drift  31             0              31             0
0x03, 6 windows  phase  2              0              2              0
0x03, 6 windows  drift  31             0              31             0
================ ====== ============== ============== ============== ==============

Every passing run checked 4,897 words in the phase run and 5,329 in the
drift run.

8 Not checked
=============

Only seeds 1 and 7 were run, on the RTL, without cell delays. The ECO
directed tests still list the cell models ahead of the bench, so their
bench runs at 10 ps. In the scratch folder, with the bench ahead,
negative_rail and step_clamp passed on their patched RTL and failed on the
RTL their ECO starts from (1,317 and 12,692 errors), as their targets
expect, but ``make eco-test`` itself was not rerun. Sign-off's own file
list was not read. The bench still depends on the order of the list, and
the order check guards only the crossing runs.
