.. ==========================================================================
.. 2026-12-25-alunite_rc-route.rst
.. Routing, GDS and first sign-off of the top
.. ==========================================================================

=====================================
Top, routing, GDS and sign-off
=====================================

1 Run
=====

The top was taken from its clock tree (record 2026-12-25-alunite_rc-cts)
through global route with repair (``make LEVEL=alunite_rc grt``,
flow/top_global_route.tcl), detailed route with repair on extracted wires
(``route``, flow/top_route.tcl), fill (``finish``) and the GDS merged with
the kit's cells and the partition's GDS (``gds``). The kit has no layout of
the fakeram, which stays an empty cell in the GDS. The whole flow from
synthesis to GDS took about 2.5 minutes on 8 threads, on the partition
views of build/rc_lane from 02:44. Global route reserves 10% of each layer;
at 15% it left 2 gcell edges over capacity, at 25% 3.

2 Results
=========

The table gives the figures of build/alunite_rc/reports/STAGE_summary.rpt,
from the router's own timer, with setup at SS in functional mode and hold
the worst of both modes at FF.

================================ =============== =============== ===============
Figure                           Global route    Detailed route  Final
================================ =============== =============== ===============
setup WNS                        +11.1 ps        +42.7 ps        +42.6 ps
hold WNS                         +9.3 ps         +11.3 ps        +11.3 ps
cells (no fill or tap)           31,548          32,764          32,764
overflow, router violations      0               0               0
================================ =============== =============== ===============

Global route used 8.2% of the resources on M2 to M7. Repair at global route
added 4,376 buffers, most on nets over the partitions and SRAMs, which the
router holds to sharper edges there, and 2,217 hold buffers; repair on the
routed wires added 1,216 more. The clock figures are in the Alunite-RC
clocking document, section 5.

3 Findings
==========

3.1 Partition pins off the M4 tracks
------------------------------------

The first detailed route stopped at 1,602 partition pins with no access
point (DRT-0073). The rows stepped by 82.62 um, which is no multiple of the
M4 pitch, so the partitions' M4 pins lay off the top's tracks. The channel
is now the widest under 10 um that makes the row pitch a multiple of
2.16 um: 9.18 um, a pitch of 82.08 um.

3.2 Bump pins on the wrong straps
---------------------------------

The next route left 154 supply pin pieces with no metal under them
(DRT-9952). The bump pins had been drawn on straps at the offset from the
core edge, while the grid tool centres the VSS strap on the offset and the
VDD strap half a pitch east, so every VDD pin lay on VSS metal and the tool
had cut the straps around them. The pins now follow the straps, and the pads
of the outer rows are cut back half a pitch short of the net's outermost M8
strap, since the tool puts no via under a pin and ends a strap at its last
via. Every one of the 154 pieces now lies on its own net's strap, and the
feed points of the sign-off configuration were written again
(``make LEVEL=alunite_rc bumps``). The sign-off configuration before this
record fed VDD at points on VSS straps.

3.3 Stacked SRAMs
-----------------

With the rows of the SRAM columns abutted, 10 spacing violations on M4 stayed
at the lowest pin of each upper SRAM, next to the SRAM below. The rows now
stand 0.24 um apart, and detailed routing closes with no violation.

3.4 Keep-outs of the mirrored SRAMs
-----------------------------------

The floorplan check (the top's targets, given to the owner of
flow/check_floorplan.py) found an end cap in the keep-out of a mirrored SRAM:
the row cut read its halo mirrored. The SRAMs now have the same keep-out
west and east (1.08 um), and 2.16 um at their northern and southern edges.

4 Sign-off
==========

Two runs of parts of the sign-off on the final DEF and GDS of this record
passed every check they ran. The lines below are taken from their output.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 96 s
   PASS  clocks       13 of 13 items passed, 502 s
   PASS  constrained  19 of 19 items passed, 502 s
   PASS  exceptions   3 of 3 items passed, 502 s
   PASS  sdc          31 of 31 items passed, 503 s
   figures: period_ns=1 setup_slack_ns=0.03669 hold_slack_ns=0.01117 ...
   PASS  structure    7 of 7 items passed, 21 s
   PASS  crossings    4 of 4 items passed, 55 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  macros       15 of 15 items passed, 76 s
   PASS  routing      6 of 6 items passed, 230 s

Earlier runs of the same parts found three faults of the configuration and
constraints, now mended: scan_en's paths between clocks were cut without a
bound, the hold exception on ``axi_aclk`` matched no path, and the lane
resets were listed as reset crossings of the top although each goes
straight into its partition. The unread inputs ``scan_in[16]`` to
``scan_in[19]`` are read once the chains are stitched, and are no longer
listed as allowed.

5 Whole sign-off
================

A whole run of the partition's sign-off held the machine from 02:44 on, so
the top's whole run was not started. A third run of parts (``--only
design,bench,equiv,rtl,drc,lvs,levels``) passed bench (14 of 14, on the
top's testbench with the partitions as RTL), equiv, rtl and lvs; drc and
levels had not ended when this record was written. Not run on the top:
coverage, mutants, gatesim, power, ir, goals, faults, rebuilt and record.
