.. ==========================================================================
.. 2026-12-25-signoff.rst
.. Whole sign-off of both levels from one make signoff
.. ==========================================================================

==========================================
Both levels, whole sign-off and own checks
==========================================

1 Run
=====

A clean clone of commit bae5df0 ran ``make signoff SIGNOFF_JOBS=8
SIGNOFF_RECORD=--record``. It built the partition and the top from their
RTL to GDS and views, ran ``signoff run`` on the partition and then on the
top, then the project's own checks and each of them on its bad input. The
whole run took 61 minutes, most of it the top's DRC (35 minutes). It ended
with ``signoff: every level and every own check passed``.

::

    SIGNOFF PASS rc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS alunite_rc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Antenna is not applicable because the kit's technology LEF has no antenna
rule. No [[fault]] is listed, so that check did not run. The figures were
recorded into runs/signoff.csv by this run.

2 Sign-off figures
==================

The table gives the main figures of each level's report.

============================== ================ ================ ==========================
Figure                         rc_lane          alunite_rc       Limit
============================== ================ ================ ==========================
setup slack, worst             +40.6 ps         +23.4 ps         0
hold slack, worst              +10.1 ps         +10.3 ps         0
static drop                    0.36% (2.5 mV)   1.54% (10.8 mV)  1% and 2%
power at the workload          20.5 mW          270.3 mW
lines, branches covered        98.9%, 98.0%     99.6%, 99.3%     90%, 90%
mutants caught, all, control   29/30, 19/20     28/30, 19/20     26/30, 14/20
synthesized cells              28,488           14,325           52,000, 32,000
placed cells (no fill, taps)   32,071           31,645
utilization of the core        66.0%            66.9%
die area                       7,967.7 um2      116,942.3 um2
router violations              0                0
============================== ================ ================ ==========================

The top times the partitions by their Liberty views, and its SRAMs by
typical-only views, so the figures that touch them are estimates. The
surviving mutants are the partition's 7 (a reset constant of the capture
word, overwritten before any lane is aligned) and 92 (the probe's pair
ready, whose value is taken only while ready), and the top's 1
(``test_mode`` inside a clock mux, which functional runs hold low), 11 and
106.

3 Own checks
============

The own checks ran on the same databases. Their figures are below.

=================================== ===================== ===================== ===========
Check                               SS                    FF                    Limit
=================================== ===================== ===================== ===========
flat setup, func / shift            +35.0 / +443.2 ps     +232.4 / +606.4 ps    0
flat hold, func / shift             +31.5 / +31.5 ps      +10.7 / +10.7 ps      0
core_clk insertion, flat            454.5 ps              265.6 ps              600 ps
core_clk skew, flat                 21.1 ps               15.0 ps               100 ps
core_clk skew, one partition        11.7 ps               10.8 ps               80 ps
lane clock insertion, pin to reg.   213.5 ps              126.2 ps              350 ps
lane clock skew                     3.5 ps                3.1 ps                80 ps
lane pins from laneK_clk, setup     +248.8 ps             +386.9 ps             0
lane pins from laneK_clk, hold      +65.6 ps              +26.9 ps              0
Gray pointer delay, clock pin       247.9 ps              127.4 ps              800 ps
Gray pointer spread                 70.8 ps               30.6 ps               200 ps
=================================== ===================== ===================== ===========

The scan shift simulation passed on both final netlists: 2 chains and
6,168 flops in the partition, 20 chains and 53,667 flops in the top, with
only synchronizer stages off the chains. The four-state reset simulation
passed on the top's RTL, on its netlist from X and on its netlist from a
running state. The final layout check read 66.0% utilization of the
partition's core (sized for 62%), six channels of 9.18 um, no SLVT cell and
the east column mirrored. No constraint limits clock slew, so no clock
slew check applies. The Gray bus report is kept in runs/gray_report.rst.

4 Not run
=========

DRC ran on the windows that the sign-off command draws (36 of 88 in the
partition, 236 of 1,176 in the top). No [[fault]] entry is listed. Flat
timing used each level's own extraction for both corners, as sign-off
notes that one set of RC rules serves both.
