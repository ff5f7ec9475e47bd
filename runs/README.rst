.. ==========================================================================
.. README.rst
.. Table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

1 Runs
======

Each row is one run of the flow that decided something. Timing is at SS
(0.63 V, 100 C) with 5% derates and the specification's uncertainties;
before the clock tree the clocks are ideal and wires are estimated from
the placement. The record named in the first column gives the cause and
the figures behind each row.

============================== ======== ========= ======== ======== ======== ========== ======= ========== =======
Record                         Level    Stage     WNS (ps) TNS (ps) Hold     Overflow   DRC     Cell area  Cells
                                                                    (ps)                        (um2)
============================== ======== ========= ======== ======== ======== ========== ======= ========== =======
2026-12-25-rc_lane-place       rc_lane  placement +62.7    0        +11.9    not routed not run 4,765.9    30,406
  (no fanout limit)
2026-12-25-rc_lane-place       rc_lane  placement +60.4    0        +11.8    not routed not run 4,774.7    30,763
============================== ======== ========= ======== ======== ======== ========== ======= ========== =======

2 Pictures
==========

The picture below is of the placed partition of the second row, drawn from
its DEF (``make LEVEL=rc_lane image``).

.. image:: rc_lane_place.png
   :width: 600
