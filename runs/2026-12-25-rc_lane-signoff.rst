.. ==========================================================================
.. 2026-12-25-rc_lane-signoff.rst
.. Lane partition rebuilt on the narrowed probe bus
.. ==========================================================================

==============================================
Lane partition, sign-off on the changed RTL
==============================================

1 Run
=====

The RTL of the partition changed after the run of the record
2026-12-25-rc_lane-route. The probe bus is now the one symbol that the
correlator reads (probe_data, 8 bits in place of 40), the probe result is
half the magnitude (probe_magnitude, 22 bits in place of 23), and the LMS
takes the window symbols from the FIR. ``make LEVEL=rc_lane`` rebuilt every
stage from synthesis with the flow and settings unchanged, in 98 s on 8
threads, and the whole sign-off ran on the result with ``signoff run
signoff/rc_lane.toml -j 4 --record``. The probe_data bits that no longer
exist were taken out of the list of unread inputs in signoff/rc_lane.toml,
which is now empty.

2 Results
=========

The table gives the figures of each stage from
build/rc_lane/reports/STAGE_summary.rpt. Setup is at SS in functional mode,
hold the worst of both modes at FF.

============================ ========== ========== ========== ========== ========== ==========
Figure                       Placement  Clock tree Global     Detailed   Final      Sign-off
                                                   route      route
============================ ========== ========== ========== ========== ========== ==========
setup WNS (ps)               +61.4      +3.6       +17.7      +19.3      +19.2      +17.5
hold WNS (ps)                +11.1      +10.0      +9.8       +10.4      +10.4      +10.6
cells (no fill or tap)       30,470     32,222     32,603     33,012     33,012     33,012
cell area (um2)              4,793.0    5,020.6    5,031.9    5,063.2    5,063.2    5,063.2
utilization (cells, taps)    63.9%      66.9%      67.1%      67.5%      67.5%      67.5%
hold buffers added                      927        381        409
============================ ========== ========== ========== ========== ========== ==========

Synthesis gave 28,488 cells with 6,180 registers, and 6,168 of them became
scan flops. The die stays 109.296 x 72.900 um, with the core 1.296 um in
from the east and west edges and 1.080 um from the north and south. Global
route used 28.7% of the resources and left no overflow, and detailed
routing left no violation, with 156,393 um of wire and 299,666 vias on M2
to M6. The final database holds 27,844 fill cells and no SLVT cell, and
the floorplan check passes on the final DEF (a scan_en tree of 843 nets of
at most 24 loads).

The clock figures below come from build/rc_lane/reports/6_final_clocks.rpt,
each latency taken midway between the early and the late arrival at a
register clock pin, on the router's extraction.

=========== ======= ============== ========== ==========
Clock       Corner  Insertion      Mean       Skew
=========== ======= ============== ========== ==========
core_clk    SS      161.7-171.9 ps 167.1 ps   10.2 ps
core_clk    FF      92.7-102.6 ps  98.0 ps    9.9 ps
lane_clk    SS      73.8-76.5 ps   75.5 ps    2.7 ps
lane_clk    FF      42.9-45.7 ps   44.5 ps    2.8 ps
=========== ======= ============== ========== ==========

3 Sign-off
==========

The first whole run on this layout took 147 minutes on 4 jobs, most of it
in building the top's testbench, with the partition inside, six times. By
then the testbench passed both of its runs, so the rows of signoff/pending
written for the earlier run had nothing under them, and the run ended
SIGNOFF FAIL on those rows alone. Every other check passed but mutants.
The lines below are taken from its output.

.. code-block:: text

   PASS  slack        33 of 33 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 8818 s
   FAIL  bench        6 of 7 items passed, 5962 s
           fail pending/*: nothing fails under the pending row rc_lane:bench: remove the row
   FAIL  ir           2 of 3 items passed, 7247 s
           fail pending/*: nothing fails under the pending row rc_lane:ir: remove the row
   OPEN  mutants      0 of 2 items passed, 8869 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   figures: ... power_mw=21.351 period_ns=1 setup_slack_ns=0.017544 hold_slack_ns=0.010572 ...

The table gives the figures that the run measured beyond timing.

================================= ============================== =============
Figure                            Value                          Limit
================================= ============================== =============
power, workload at TT             21.35 mW                       none
static drop, VDD and VSS          2.37 mV, 0.34%                 1%
line and branch coverage          95.1%, 90.8%                   90%, 90%
mutants caught, all and control   24 of 30, 11 of 20             85%, 70%
registers at core_clk ports       within 7 ps of the mean        50 ps
clock slew at registers, TT       18.8 ps                        60 ps
DRC markers beyond stock rules    0 (15,883 in stock rules)      0
================================= ============================== =============

The worst setup path at SS runs from scan_en to an SE pin (+17.5 ps), and
the worst hold path at FF from the port lane_data[23] to its capture
register (+10.6 ps). The drop measured at the workload, 0.34%, agrees with
the flow's estimate of the earlier layout (0.45% on VDD at an activity of
0.1).

The surviving mutants lie in the probe correlator (u_probe), the buffer
underflow flag, the marker error flag and one LMS step register. They are
for the testbench to catch, and stand in signoff/pending, which now holds
that row alone. The flow checks were made strict again at the same time
(record 2026-12-25-rc_lane-cts, section 3.3), and the rebuilt stages gave a
final DEF, GDS and netlist equal byte for byte to those of this run.

The whole sign-off then ran again on these files, on 6 jobs in about 100
minutes, and ended SIGNOFF OPEN, with 25 checks passed and mutants open
on its row of signoff/pending. Its figures equal those of the first run.

.. code-block:: text

   PASS  bench        6 of 6 items passed, 3938 s
   PASS  gatesim      4 of 4 items passed, 5371 s
   PASS  power        4 of 4 items passed, 5814 s
   PASS  ir           2 of 2 items passed, 5840 s
   OPEN  mutants      0 of 2 items passed, 5633 s
   SIGNOFF OPEN rc_lane (not signed off): 25 passed; open: mutants; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

4 Hand-off
==========

The views and layouts of the partition are listed below, all under
build/rc_lane.

================================= ==============================================
File                              Content
================================= ==============================================
rc_lane.lef                       abstract, pins on M3 and M4, supply on M6
rc_lane_slow.lib                  timing view at SS, without driving cells
rc_lane_typical.lib               timing view at TT
rc_lane_fast.lib                  timing view at FF
6_final.gds                       layout merged with the kit's cell layouts
6_final.def, 6_final.v            final layout and netlist
6_final.spef                      parasitics from the router's extraction
================================= ==============================================

The window bus and control pins lie on the east edge on M4, with core_clk
at its middle (y = 36.5 um), status, readback, probe and scan pins in the
north half and the window bus in the south half. The lane pins lie on the
north edge and the output pins on the south edge, both on M3 between x =
97.3 and 107.3 um, near the east edge.

5 Not run
=========

Flat timing with the top, the scan shift simulation and the Gray pointer
report were not run in this record.
