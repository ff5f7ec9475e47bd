.. ==========================================================================
.. 2026-12-25-rc_lane-route.rst
.. Routing, GDS, views and sign-off of the lane partition
.. ==========================================================================

=============================================
Lane partition, routing and sign-off
=============================================

1 Run
=====

The partition was taken from its clock tree database (record
2026-12-25-rc_lane-cts) through global route with repair (``make
LEVEL=rc_lane grt``), detailed route with repair on extracted wires
(``route``), fill cells (``finish``), the GDS merged with the kit's cell
layouts in KLayout (``gds``) and the hand-off views (``views``). Each stage
took under a minute on 8 threads. The whole sign-off then ran on the final
DEF and GDS with ``signoff run signoff/rc_lane.toml -j 4 --record``. No ECO
stage was needed.

2 Results
=========

The table gives the figures of each stage, from
build/rc_lane/reports/STAGE_summary.rpt and the stage logs. Setup is at SS
in functional mode, hold the worst of both modes at FF, both from the
router's own timer.

================================ =============== =============== =============== ===============
Figure                           Global route    Detailed route  Final           Sign-off
================================ =============== =============== =============== ===============
setup WNS                        +10.3 ps        +12.1 ps        +12.0 ps        +11.5 ps
hold WNS                         +9.5 ps         +12.1 ps        +12.1 ps        +11.5 ps
cells (no fill or tap)           31,226          31,657          31,657          31,657
cell area                        4,923.8 um2     4,955.8 um2     4,955.8 um2     4,955.8 um2
utilization (cells and taps)     65.6%           66.1%           66.1%           66.1%
hold buffers added               453             431
overflow, router violations      0               0               0               0
================================ =============== =============== =============== ===============

Global route used 27% of the resources on M2 to M6 with a 25% derating and
left no overflow (the tightest area reached 84% of what detailed routing
can fill). Detailed routing reached no violation in eight passes and 4 s.
The partition routes 148,754 um of wire with 283,415 vias, and nothing on
M7 or above. The final database holds 28,243 fill cells, and no SLVT cell.

The clock figures below come from build/rc_lane/reports/6_final_clocks.rpt.
Each latency is taken midway between the early and the late arrival at a
register clock pin, on the router's extraction.

=========== ======= ============== ========== ==========
Clock       Corner  Insertion      Mean       Skew
=========== ======= ============== ========== ==========
core_clk    SS      156.2-169.0 ps 163.4 ps   12.8 ps
core_clk    FF      90.7-101.6 ps  96.2 ps    10.9 ps
lane_clk    SS      75.1-76.9 ps   76.0 ps    1.8 ps
lane_clk    FF      43.7-45.6 ps   44.7 ps    1.8 ps
=========== ======= ============== ========== ==========

3 Findings
==========

3.1 Messages of the routing stages
----------------------------------

The router's strict mode stopped the first detailed route on two messages
of the kit's technology LEF, which gives density limits without a window
step (DRT-9890) and has no antenna rule (ANT-9700). Both are let pass in
the routing stages, and the antenna check is not named there
(tools/README.rst). The timing views leave out the exceptions that end on
inner registers (LPN-0006), which reach no port.

3.2 Fanout limit
----------------

The floorplan check, run on the first final DEF, found a scan_en net of 33
loads. The fanout limit of placement now holds in every stage from the
clock tree on (record 2026-12-25-rc_lane-cts, section 3.5), and the check
passes on the final DEF with 833 scan_en nets of at most 24 loads. This
cost 4.7 ps of setup at the final stage and 352 cells.

3.3 Views
---------

Each Liberty view was written in a session with only its corner loaded,
from a copy of the functional constraints without set_driving_cell. The
clock to output of out_valid at the smallest load is 284 ps in the slow
view, 203 ps in the typical one and 156 ps in the fast one, so each view
keeps its own delays. The views are build/rc_lane/rc_lane.lef and
build/rc_lane/rc_lane_slow.lib, rc_lane_typical.lib and rc_lane_fast.lib,
beside 6_final.gds, 6_final.def, 6_final.v and 6_final.spef.

4 Sign-off
==========

The whole run took 21 minutes on 4 jobs and ended SIGNOFF OPEN, with 20
checks passed and 6 open. Every timing, layout, logic and deck check
passed. The six open checks all rest on the top's testbench, in which the
partition is tested where it stands (instance dut.u_lane0), and which fails
both of its runs on the RTL itself. They are listed in signoff/pending. The
lines below are taken from the run's output.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 361 s
   PASS  clocks       13 of 13 items passed, 877 s
   PASS  routing      6 of 6 items passed, 590 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 1040 s
   OPEN  bench        0 of 1 items passed, 553 s
   OPEN  ir           0 of 1 items passed, 1098 s
   figures: ... cell_area_um2=4955.8 wire_length_um=1.4875e+05 period_ns=1 setup_slack_ns=0.011484 hold_slack_ns=0.01149 ...
   SIGNOFF OPEN rc_lane (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir

The table gives the open checks and why.

================ ==============================================================
Check            Cause
================ ==============================================================
bench            workload checks no word, phase stops at "equal lane phases"
coverage         the workload run fails on the RTL
mutants          the workload run fails with no mutant on
gatesim          both runs fail on both netlists, as on the RTL
power            no activity from the workload on the final netlist
ir               no power, so no drop
================ ==============================================================

The worst setup path at SS runs from scan_en to an SE pin (+11.5 ps). The
worst hold path at FF runs along a scan link into the window bus capture
register (+11.5 ps). The registers at the core_clk ports lie within 7 ps of
the mean arrival at every corner, and those at the lane_clk ports within
1 ps, against 50 ps allowed. The largest clock slew at a register is 18 ps
at TT, against 60 ps. The deck ran on 36 of the die's 88 windows of 10 um,
and found no marker beyond the 14,031 in rules that stock blocks break too.

The first whole run, on the layout before the fanout limit held after
placement, gave the same verdicts with +15.2 ps of setup and +11.2 ps of
hold, and ended SIGNOFF FAIL because signoff/pending did not exist yet. A
second run on 8 jobs was stopped when its processes passed 23 GB, and the
run above used 4 jobs, which peaked at 15 GB.

In place of the drop that sign-off could not measure, ``make LEVEL=rc_lane
ir-estimate`` fed each supply at its M6 pins with every data net toggling
once in ten cycles, at TT. It gave 15.6 mW and a worst drop of 3.18 mV on
VDD (0.45% of 0.70 V) and 2.68 mV on VSS (0.38%), against the 1% limit.
This is an estimate, not the workload's figure.

5 Not run
=========

Flat timing with the top, the scan shift simulation and the Gray pointer
report were not run in this record. The flow's own equivalence check of the
routed netlist was not run, and rests on sign-off's equiv and rtl checks.
