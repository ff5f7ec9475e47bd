.. ==========================================================================
.. 2026-12-26-lp-power.rst
.. Power steps of the low-power build, before and after
.. ==========================================================================

=====================================================================
Power steps of the low-power build, before and after
=====================================================================

1 Partition
===========

Each step was measured by sign-off's power check on the workload, at the
typical corner, on a routed partition. The base is the revision 0x02
base's partition (run record 2026-12-26-lp-breakdown). The gates were
measured on the first pass's layout, the tree step on a scratch build with
only CTS_BUFFERS changed, the small drive strengths on a scratch build
that also freed them in DONT_USE_CELLS, and the last row is the whole
sign-off run of the frozen layout. Figures in mW.

============================ ======= ======== ========= ======= ========== ============= ===========
Step                         Power   Internal Switching Clock   Sequential Combinational Outline um
============================ ======= ======== ========= ======= ========== ============= ===========
revision 0x02 base           20.228  13.715   6.477     3.920   10.439     5.869         109.3 x 72.9
clock gates                  19.222  12.936   6.250     3.746   9.819      5.657         109.3 x 72.9
tree of BUFx4 and BUFx6f     18.792  12.457   6.299     3.343   9.819      5.631         109.3 x 72.9
small drive strengths        17.123  11.281   5.814     3.297   9.718      4.108         105.4 x 70.7
final, sign-off PASS         17.176  11.316   5.832     3.379   9.735      4.063         105.4 x 70.7
============================ ======= ======== ========= ======= ========== ============= ===========

Leakage is 0.037 mW in the base and 0.028 mW at the end. The gates saved
1.01 mW against 0.67 mW expected. Their enables were high in 49 to 76% of
the cycles for the accumulators and in 12.4% for the buffer words, and
the registers, clock tree and muxes behind a closed gate all fell. The
tree step took 0.40 mW from the clock tree, as BUFx4 and BUFx6f draw less
internal power than BUFx12 at the same load. The small drive strengths
took 1.52 mW from the combinational logic, more than the 0.3 mW expected,
since synthesis had sized the whole FIR and LMS datapath at x1 and above
where paths had slack; the cell area fell by 7% and setup fell from +33.8
to +24.1 ps in the flow. The table gives the partition by unit, base and
final, from flow/power_units.py on each run's power/instances.tsv.

===================== ========== ==========
Unit or kind          Base (mW)  Final (mW)
===================== ========== ==========
u_lms                 7.110      6.168
u_fir                 4.867      4.144
clock tree            3.920      3.379
u_deskew              1.336      1.252
repair buffers        0.805      0.507
u_buffer              0.521      0.278
u_probe               0.488      0.432
u_bus_capture         0.358      0.364
u_cancel              0.248      0.232
hold buffers          0.210      0.089
port buffers          0.145      0.114
===================== ========== ==========

The table gives cells and area, base against final.

=============================== ============ ============
Figure                          Base         Final
=============================== ============ ============
cells, synthesized              28,363       29,222
cells, placed and final         31,659       32,791
cell area, final                4,938.5 um2  4,577.4 um2
die area                        7,967.7 um2  7,456.6 um2
setup, sign-off                 +54 ps       +30.6 ps
hold, sign-off                  +8 ps        +9.4 ps
=============================== ============ ============

2 Top
=====

The top's figure adds its own cells, the SRAMs' power from their Liberty
views, their assumed 54 mW and each partition's figure. The table splits
it. The SRAM figures rest on typical-only views and are estimates.

=============================== ============ ============
Part                            Base (mW)    Final (mW)
=============================== ============ ============
eight partitions                161.82       137.41
SRAMs, Liberty                  34.08        15.11
SRAMs, assumed                  54.00        54.00
top's own cells                 16.33        16.58
total, sign-off                 266.24       223.10
=============================== ============ ============

The SRAM gates took the twelve SRAMs from 34.08 to 15.11 mW: the ten
history banks are enabled in about half the cycles, and the two profile
banks, which the workload does not read, in none. The top's own cells
drew 0.25 mW more, in hold buffers (1.11 against 0.90 mW) and repair
buffers (2.86 against 2.66 mW); its units are otherwise within 0.03 mW of
the base (readouts 2.31 against 2.35 mW, broadcast 1.44 against 1.42 mW).
The top's registers keep their clocks, so the 1.1 mW expected of their
gates was not taken (run record 2026-12-26-lp-first-pass). The top's
cells and area: 14,339 synthesized and 22,912 final cells, against 14,585
and 22,134, and a die of 110,460.9 um2 against 116,942.3 um2.

3 Not taken
===========

The lane inputs' hold padding was not trimmed, since the deeper lane_clk
tree needs more of it; the top's lane input hold is +22.2 ps at SS and
+10.4 ps at FF. No threshold voltage step was taken, since neither level
has SLVT cells. The coefficient registers, 832 bits a partition, hold in
about half the cycles but need a compare of 26 bits a tap to be gated.
