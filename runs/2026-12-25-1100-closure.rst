.. ==========================================================================
.. 2026-12-25-1100-closure.rst
.. Closure of the 1.1 GHz grade
.. ==========================================================================

=============================================
1.1 GHz grade, closure at 909 ps
=============================================

1 Runs
======

Both levels were built from the RTL of release 1.0 with ``make GRADE=1100``
in build/1100, on 8 threads a stage. The grade differs from the 1.0 GHz
build in four settings only: the period of 909 ps, which synthesis, every
stage and the constraints read; SLVT libraries read from placement on;
SLVT barred in synthesis; and, at the top, a slew margin of 20% on the
test_mode tree. The partition keeps the outline frozen at release 1.0.
The misses that the release layout showed at 909 ps are in the record
2026-12-25-1100-misses.

Three runs decided the settings.

- First run (commit 8cff0b7). The floorplan sized the partition from its
  new netlist (110.160 x 73.440 um), over the die-area goal of 7,968 um2.
  The partition now takes the frozen outline, 109.296 x 72.900 um, at
  every grade (DIE_SIZE); at 1.0 GHz the floorplan is the same as before.
- Second run (the same commit with the outline fixed). Both levels met
  timing in the flow, but sign-off found the top's test_mode tree at
  341 ps of slew against 320 ps: repair had built it from small SLVT
  inverters, which met the slew on estimated wires. The static tree now
  takes no SLVT (commit c3b285b).
- Third run. With an LVT tree the routed slew at the clock muxes was still
  333 ps, 4% over the estimate that the tree is repaired on. The top's tree
  at this grade is repaired with a 20% slew margin (commit c1770e0), and
  sign-off's electrical check then passed.

2 Fixes by class
================

======================================= =================================================================
Class                                   Fix
======================================= =================================================================
Partition FIR adder tree                synthesis at 909 ps, which maps the tree for the period, and
                                        timing repair with SLVT offered
LMS 28-bit saturating accumulate        the same; the accumulate stays in one cycle and the loop at 10
Probe correlator                        the same
AXI4-Lite inputs                        the top rebuilt at the period, where hold repair pads the AXI
                                        inputs only as far as hold at FF needs on this layout's routes
Gray and buffer crossings               none needed, bounded by 800 ps in both grades
Lane and transmit inputs                none needed; the lane inputs carry hold buffers for the lane
                                        clock's insertion and are the top's worst paths (section 3)
Top-to-partition paths                  none needed; flat timing passes
======================================= =================================================================

The flow offers SLVT to every repair from placement on, and synthesis maps
to LVT alone. Timing repair sizes the cells of every path together, for
slack and area, and chooses size and threshold voltage in one move, so SLVT
cells stand on paths that met as well as on late ones. The partition ends
with 1,407 SLVT cells (4.4%) and the top with 392 (1.7%), far under the
28% that make check-final counts. The repair's threshold moves also take
small cells (xp33 and xp5 drive strengths) that the flow's dont-use list
bars for routing; their SLVT forms stand in the layout (several hundred in
the partition). Routing was clean with them. No further lever was needed:
the critical units were not placed by hand, no pins or repeaters were
moved at the top, and no useful skew was set.

3 Results
=========

Figures of the router's own timer at each stage, setup at SS in functional
mode and hold the worst of both modes at FF.

========================== ============ ============ ============ ============
Stage                      rc_lane      rc_lane      alunite_rc   alunite_rc
                           setup (ps)   hold (ps)    setup (ps)   hold (ps)
========================== ============ ============ ============ ============
placement                  +63.8        +8.9         +60.8        -8.0
clock tree                 +32.1        +10.0        +18.1        -150.4
global route               +42.5        +8.7         -13.1        +1.6
detailed route and final   +41.6        +10.0        +3.3         +10.1
========================== ============ ============ ============ ============

The top's hold at the clock tree stage is left to global route, as at
1.0 GHz. Its worst paths after routing start at ports with a least input
delay of 0 ps and carry hold buffers: an AXI input (axi_awaddr[2] into
the register decode, +3.3 ps, seven hold buffers), since the forwarded
clock that the AXI delays count from arrives at its pin before cfg_clk
reaches the AXI registers at FF, and a lane input (lane1_data[2], +9.2 ps,
eight hold buffers), since the lane capture registers are clocked the lane
clock's insertion after the laneK_clk pin.
