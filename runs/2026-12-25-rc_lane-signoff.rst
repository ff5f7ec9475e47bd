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
setup WNS (ps)               +61.4      +3.6       +17.7      +19.3      +19.2      SO_SETUP
hold WNS (ps)                +11.1      +10.0      +9.8       +10.4      +10.4      SO_HOLD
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

SO_RESULTS
