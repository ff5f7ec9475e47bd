.. ==========================================================================
.. 2026-12-26-1100-dont-use.rst
.. 1.1 GHz grade re-closed with the dont-use list held
.. ==========================================================================

====================================================
1.1 GHz grade, re-closed with the dont-use list held
====================================================

1 Cause
=======

The layouts of release 1.1 held SLVT cells of xp33 and xp5 drive strength,
which the flow's dont-use list bars in every threshold voltage: 719 in the
partition and 293 in the top, counted in the final DEFs without fill. The
list was applied after the SLVT libraries were read, as it should be. The
cell that lifted it was the test_mode tree (flow/test_mode_tree.tcl): it
bars every SLVT cell while it repairs the static tree, and then lifts the
bar on every SLVT cell again, which also lifted the list's own bar on the
xp33 and xp5 forms. Placement's repair then took them, and the later
stages kept them.

The list is now applied again right after the tree lifts its bar (commit
3e48d2a). Placement is the first stage that reads SLVT, so the 1.1 GHz
layouts of both levels changed from placement on. The 1.0 GHz grade reads
no SLVT library, takes the same path through the tree, and rebuilds to the
DEF of release 1.0 at both levels (cmp).

2 The drop at the top
=====================

With the new layout the top's sign-off passed every check but ir, which
read 2.245% of static drop on VSS against the top's 2%, at the clock root
buffer clkbuf_2_0_0_core_register_root_net (146.016, 209.790 um). The
rows of the spine's centre strip end there, at the halo of the east SRAM
column, and the regular M5 strap pair at that point lies on the halo,
beyond the rails' ends, so the buffer's current ran about 5 um along the
M1 and M2 rails to the next VSS strap. The release 1.1 layout has the same
gap; its drop at the 1.1 GHz workload was never measured, since its power
check was open, and at the 1.0 GHz workload it read 1.48%.

At 1.1 GHz the top's grid now has an M5 strap pair just inside the east
end of the centre strip's rows (flow/top_pdn.tcl, commit 4abbb6e). Sign-off's
power and ir then read the figures below, on the same workload.

========== ============ ============================================= ==============
Grid       Power        Worst drop                                    Result
========== ============ ============================================= ==============
release    295.7 mW     VSS 2.245% at the clock root buffer           fail
VSS strap  295.6 mW     VDD 1.656% at an SRAM clock buffer at the     pass
                        same row ends
pair       295.5 mW     VDD 1.527%, VSS 1.347%, both inside u_lane1   pass
========== ============ ============================================= ==============

The 1.0 GHz grade keeps release 1.0's grid, on which its drop is 1.51%.

3 Results, before and after
===========================

Before is release 1.1 (runs/2026-12-25-release-1.1.rst). After is the
layout of this record: sign-off runs rc_lane_1100 and alunite_rc_1100 and
``make GRADE=1100`` own checks. SLVT counts are those of make check-final,
fill, decap and tap cells left out.

============================== ============== ==============
Figure                         Release 1.1    Re-closed
============================== ============== ==============
barred SLVT cells, rc_lane     719            0
barred SLVT cells, top         293            0
SLVT cells, rc_lane            1,407 (4.4%)   309 (0.97%)
SLVT cells, top's own          392 (1.7%)     69 (0.31%)
SLVT cells, block              4.2%           2,541 (0.92%)
rc_lane setup, sign-off        +43.0 ps       +42.2 ps
rc_lane hold, sign-off         +9.5 ps        +9.7 ps
alunite_rc setup, sign-off     +11.6 ps       +19.9 ps
alunite_rc hold, sign-off      +7.3 ps        +4.7 ps
flat setup, func SS            +3.3 ps        +10.9 ps
flat hold, worst               +10.0 ps       +8.4 ps (shift FF)
rc_lane power                  21.98 mW       22.59 mW
alunite_rc power               290.6 mW       295.5 mW
static drop, alunite_rc        open           1.53%
============================== ============== ==============

The top's worst hold at sign-off, +4.7 ps, is a shift-mode path at FF from
the port scan_in[15] to u_lane7's scan input, read by the partition's
view; flat timing of the same mode and corner reads +8.4 ps. Held to the
list, repair reached the same timing with a quarter of the SLVT cells, since the barred xp33 and xp5 forms had served mostly to save
area on paths that met. The flat top gained setup margin, and its worst
paths are still the AXI and lane inputs of release 1.1. The 1.1 GHz
pictures in runs/ are of the new layouts.

4 Not done
==========

The grid fix applies to the 1.1 GHz grade only, so that the 1.0 GHz
layouts keep release 1.0's DEF; the 1.0 GHz grid has the same gap at the
centre strip's east row ends, at 1.51% of drop. The scan-chain tracer of
the own checks did not know the clock inverter CKINVDC, which repair put
on one scan output of the new top; it now does (commit a846364).
