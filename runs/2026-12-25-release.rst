.. ==========================================================================
.. 2026-12-25-release.rst
.. Sign-off of both levels for release 1.0
.. ==========================================================================

====================================
Sign-off of both levels, release 1.0
====================================

1 Record run
============

The layout of commit 9169875, after the removal of the added cells that no
limit needs (runs/2026-12-25-cell-account.rst), was signed off level by
level with ``signoff run --record``, which renews runs/signoff.csv. A
release run compares its figures with that record and may not write it, so
the record comes from a run of its own. The layout was built by
``make LEVEL=rc_lane all`` and ``make LEVEL=alunite_rc all`` on 8 threads.

=========== ================================================ =========
Level       Verdict                                          Time
=========== ================================================ =========
rc_lane     SIGNOFF PASS rc_lane: 27 passed; not applicable: 571 s
            frozen, macros, antenna, rebuilt, levels,
            faults, record
alunite_rc  SIGNOFF PASS alunite_rc: 29 passed; not          1,611 s
            applicable: frozen, antenna, rebuilt, faults,
            record
=========== ================================================ =========

The goals on die area of both levels passed (``goals`` 1 of 1 and 4 of 4
items). The main figures of the two runs are given below.

================================ ============== ==============
Figure                           rc_lane        alunite_rc
================================ ============== ==============
setup slack, worst               +52.7 ps       +104.4 ps
hold slack, worst                +9.7 ps        +7.4 ps
setup slack, shift SS            +599.8 ps      +435.2 ps
cells, synthesized               28,488         14,322
cells, placed                    31,620         21,784
utilization                      65.5%          66.1%
die area                         7,967.7 um2    116,942.3 um2
power at the workload            20.9 mW        271.6 mW
static drop                      0.37%          1.51%
lines, branches covered          98.9%, 98.0%   99.6%, 99.3%
mutants caught, all, control     29/30, 19/20   28/30, 19/20
router violations, DRC           0, 0           0, 0
================================ ============== ==============

The project's own checks ran on the same databases (``make flat-timing
clock-report lane-pin-timing sdc-figures gray-report check-final
scan-flush-levels reset-x reset-report``) and passed. Flat timing gave
+55.8 ps of setup at SS and +3.1 ps of hold, in shift mode at FF; the flat core_clk insertion is 469.1 ps at SS with a skew
of 38.8 ps; the lane inputs timed from the laneK_clk pins keep +28.4 ps of
hold at SS and +10.2 ps at FF; the top's two partition figures lie within
1.2 ps and 0.2 ps of the partition's view.

Sign-off asks the project to prove the two false paths inside scan_clk of
the partition's shift constraints (the Gray pointer and the buffer words,
lines 73 and 80 of its shift SDC). They end on D pins of scan registers,
which take their scan input while scan_en is high, or on the first stage of
a synchronizer, which is on no chain and feeds only D pins. The scan flush
of both levels drives every functional input at random while the chains
shift, so that these registers change at every edge, and compares every
chain's output stream bit by bit; every chain of both levels flushes.

2 Release run
=============

The release run of the release commit follows in the next revision of this
record.
