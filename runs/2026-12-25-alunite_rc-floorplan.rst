.. ==========================================================================
.. 2026-12-25-alunite_rc-floorplan.rst
.. First floorplan and power grid of the top
.. ==========================================================================

=====================================
Top, first floorplan and power grid
=====================================

1 Run
=====

The top was synthesized with the partition as a black box (14,511 cells,
4,214 registers) and taken through ``make LEVEL=alunite_rc floorplan`` with
the partition views of build/rc_lane (the routed partition, outline
109.296 x 72.900 um). Two stand-ins were used, since the shared scripts did
not yet serve the top. The scan swap of flow/scan_swap.tcl stops at the
first SRAM, which it takes for a flop, so the stage ran a copy of
flow/floorplan.tcl whose scan swap skips blocks (one condition added). The
routing and timing settings were those of flow/alunite_rc.mk. The derived
sizes are given in the Alunite-RC floorplan document, section 1.

2 Results
=========

The table gives the figures of the stage log and of
build/alunite_rc/2_floorplan_size.tcl.

=========================================== ======================================
Figure                                      Value
=========================================== ======================================
die                                         279.072 x 419.040 um, 116,943 um2
spine, centre strip, outer strips           60.480, 16.240, 5.400 um
channels, margins north and south           9.720, 50.760 and 47.520 um
partitions, SRAMs                           8 placed, 12 placed, none illegal
SRAM columns                                62.496 to 356.496 um
supply pins                                 39 VDD and 38 VSS bumps, 154 M9 pieces
check_power_grid                            every shape of VDD and VSS connected
scan swap                                   4,210 flops, 4 synchronizer stages kept
=========================================== ======================================

3 Findings
==========

3.1 Keep-outs as boxes
----------------------

The first keep-outs were written as boxes around the macros, and the row
cut took them as margins: 1,570 rows fell to 4. The instance halo holds the
margin on each side, so flow/top_macros.tcl now writes margins (2.16 um on
the SRAM pin side and column ends, 1.08 um elsewhere), and 3,782 row pieces
remain.

3.2 Grid at the die edge
------------------------

With the core equal to the die, the router's global route stopped on 471
pieces of VSS strap 23 nm outside the die (GRT-0041), and the grid made 1,014
supply pin shapes on M1, M2 and M8 wherever a rail or strap met the edge.
Sign-off feeds a net at its pins, so edge pins would have fed the grid from
the die edge instead of the bumps. The core now stops one row short north
and south and 0.432 um short west and east, the partitions are placed
beyond the core directly (the macro placer refuses that, MPL-0034), and the
supply pins are the M9 strap pieces under the bumps. Outside shapes fell to
0 and pin shapes to 154.

3.3 Mirrored partitions on track
--------------------------------

The east column is mirrored, and its M3 pins then fall half a track off the
top's M3 tracks. flow/top_macros.tcl moves each partition by the distance
from one of its M3 pins to the nearest track, 0.018 um west for the east
column and none for the west column.

3.4 Drop estimate
-----------------

The drop was estimated with analyze_power_grid on the placed top of the
placement record, fed at the bump centres (-vsrc from flow/top_bumps.tcl),
in a session of its own that is not part of the flow. The powers were
assumed: 25 mW for each partition (its placed netlist read 15.8 mW at TT with
an activity of 0.2 and no clock tree), the macro figures of the
specification for the SRAMs (4 and 7 mW), and the top's own cells at TT with
an activity of 0.2. The untreed core clock net puts 12 mW of switching on
its clock mux, one cell, which a tree spreads over its buffers; that mux was
set to 0.1 mW. With the M5 straps first at 1.5 um from the core edge, the
lane clock muxes at the row ends read up to 28 mV, since the rails carried
their current 1.5 um on M1 and M2; the straps now start at 0.3 um. The table
gives the estimate, against 14 mV (2% of 0.70 V).

=================== ============ ============ =============================
Net                 Worst (mV)   Mean (mV)    Worst place
=================== ============ ============ =============================
VDD                 11.7         4.2          SRAM rows of copies 2 and 3
VSS                 9.3          2.8          SRAM rows of copies 2 and 3
=================== ============ ============ =============================

The figures rest on assumed powers and the partition abstract, and are an
estimate. Sign-off's drop check was not run.

4 Not checked
=============

DRC of the grid's vias (the cut pitches follow the kit notes), the sign-off
drop check, and the partition's own drop were not run.
