.. ==========================================================================
.. 2026-12-26-w6-review.rst
.. Review of the six-window derivative's plan
.. ==========================================================================

==========================================
Review of the six-window derivative's plan
==========================================

1 Review
========

The plan of the derivative (specification, section 13, floorplan
document, section 4, interface, section 7) was written from its first
synthesis and first full pass, and then reviewed against the requirements
alone by working concrete cases through it: the tap sum's stages and loop
count, the window bus's pins and channels, the spine against the partition
column, the drop at the spine, the registers of windows 4 and 5, the size
and the clocks. The review read no RTL, script or result. It found seven
faults, two of medium severity, and the design review table (section 5)
keeps them with their fixes. This record gives what each fix was checked
by.

2 Findings and checks
=====================

The table gives each finding and the run that settled it.

==== ======== ============================================== ==========================================
#    Severity Finding                                        Settled by
==== ======== ============================================== ==========================================
V1   medium   the top's constraints take two figures from    make WINDOWS=6 sdc-figures: lane_clk
              the partition view, which the plan did not     insertion 76.11 ps against 76 ps; the
              restate for the larger partition               scan_en bound was still 675 ps and is now
                                                             668 ps against 667.67 ps
V2   medium   no drop figure, and the 7 x 11 bump grid       sign-off's drop check of both levels
              leaves 38 um uncovered at the die edges        (runs/2026-12-26-release-3.0.rst); the
                                                             8 x 12 grid was not needed
V3   low      the flat clock report had not been run         make WINDOWS=6 clock-report on the final
                                                             layout: insertion 518.6 ps, flat skew
                                                             36.7 ps, lane clocks 239.1 ps and 1.9 ps
V4   low      partition ratio 1.485, against 1.504 for a     no change: the outline was frozen at the
              1.1% larger top                                first full pass, and the floorplan check
                                                             holds 1.5 within 2%
V5   low      1,000 cells a window at the top credited to    the figure is the derivative's top
              the requirements                               limits', and the specification says so
V6   low      no die-area goal for the derivative            goals at the frozen outline in the
                                                             derivative's configurations
V7   low      windows 4 and 5 reset live at delay 0          the interface states it; no bench case
==== ======== ============================================== ==========================================

3 Found sound
=============

The review recomputed the tap sum of 48 terms (six adder levels, 20 bits,
registered after levels 2, 4 and 6 and one padding register, so the loop
stays at 10 cycles and the latency at 13 cycles), the spine-facing edge's
349 pins on 1,800 tracks, the channels of 8.64 um with 80 pin tracks for
at most 74 pins, and the SRAM columns' 379.68 um against the partition
column's 371.52 um, which leaves the north and south logic regions clear.

4 Not checked
=============

V7 has no testbench case that programs windows 0 to 3 alone at six
windows. The review was made once, after the first full pass, and the
changes that the top's sign-off runs led to later
(runs/2026-12-26-w6-closure.rst, section 4) were not reviewed again.
