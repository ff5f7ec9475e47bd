.. ==========================================================================
.. README.rst
.. Table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

1 Runs
======

Each row is one run of the flow that decided something. Setup is at SS
(0.63 V, 100 C) with 5% derates and the specification's uncertainties.
Before the clock tree the clocks are ideal, wires are estimated from the
placement and hold is read at SS. From the clock tree on, both modes are
timed at SS and FF, and hold is the worst of them. Wires are estimated
until detailed routing and extracted after it. The placement rows count the
tap cells among the cells, and the later rows leave tap and fill cells out,
as sign-off does; at the top the cell area leaves out the partitions and
SRAMs. The record named in the first column gives the cause and the
figures behind each row.

============================== ======== ============== ======== ======== ======== ========== ======= ========== =======
Record                         Level    Stage          WNS (ps) TNS (ps) Hold     Overflow   DRC     Cell area  Cells
                                                                         (ps)                        (um2)
============================== ======== ============== ======== ======== ======== ========== ======= ========== =======
2026-12-25-rc_lane-place       rc_lane  placement      +62.7    0        +11.9    not routed not run 4,765.9    30,406
  (no fanout limit)
2026-12-25-rc_lane-place       rc_lane  placement      +60.4    0        +11.8    not routed not run 4,774.7    30,763
2026-12-25-rc_lane-cts         rc_lane  clock tree     not read not read -84.5    not routed not run not read   not read
  (both scan_en delays added)
2026-12-25-rc_lane-cts         rc_lane  clock tree     +4.4     0        +10.0    not routed not run 4,862.7    30,588
  (fanout limit at placement)
2026-12-25-rc_lane-route       rc_lane  detailed route +17.0    0        +10.5    0          0       4,915.2    31,305
  (fanout limit at placement)
2026-12-25-rc_lane-route       rc_lane  sign-off       +15.2    0        +11.2    0          pass    4,915.2    31,305
  (fanout limit at placement)
2026-12-25-rc_lane-cts         rc_lane  clock tree     +2.8     0        +10.0    not routed not run 4,897.8    30,773
2026-12-25-rc_lane-route       rc_lane  global route   +10.3    0        +9.5     0          not run 4,923.8    31,226
2026-12-25-rc_lane-route       rc_lane  detailed route +12.1    0        +12.1    0          0       4,955.8    31,657
2026-12-25-rc_lane-route       rc_lane  sign-off       +11.5    0        +11.5    0          pass    4,955.8    31,657
2026-12-25-rc_lane-signoff     rc_lane  clock tree     +3.6     0        +10.0    not routed not run 5,020.6    32,222
2026-12-25-rc_lane-signoff     rc_lane  global route   +17.7    0        +9.8     0          not run 5,031.9    32,603
2026-12-25-rc_lane-signoff     rc_lane  detailed route +19.3    0        +10.4    0          0       5,063.2    33,012
2026-12-25-rc_lane-signoff     rc_lane  sign-off       +17.5    0        +10.6    0          pass    5,063.2    33,012
2026-12-25-alunite_rc-cts      top      clock tree     +47.4    0        +10.0    not routed not run 3,516.8    24,947
2026-12-25-alunite_rc-route    top      global route   +11.1    0        +9.3     0          not run 4,026.3    31,521
2026-12-25-alunite_rc-route    top      detailed route +42.7    0        +11.3    0          0       4,123.3    32,764
2026-12-25-alunite_rc-route    top      sign-off       +36.7    0        +11.2    0          not run 4,123.3    32,744
  (timing and layout parts)
2026-12-25-alunite_rc-ir       top      sign-off       not read not read not read 0          not run not read   not read
  (power and drop, first)
2026-12-25-alunite_rc-flat     top      flat timing    -322.4   -11.2e6  +10.4    0          not run not read   not read
  (first)
2026-12-25-alunite_rc-flat     top      flat timing    +40.5    0        +10.2    1          not run not read   not read
  (last of four rounds)
2026-12-25-signoff             rc_lane  sign-off       +40.6    0        +10.1    1          pass    4,947.7    32,071
2026-12-25-signoff             top      sign-off       +23.4    0        +10.3    1          pass    3,985.4    31,645
2026-12-25-signoff             top      flat timing    +35.0    0        +10.7    1          not run not read   not read
2026-12-25-cell-account        top      detailed route -5.3     not read -44.7    0          0       not read   22,794
  (lane inputs padded)
2026-12-25-cell-account        rc_lane  detailed route +52.7    0        +10.0    0          0       4,916.3    31,620
2026-12-25-cell-account        top      global route   +77.7    0        -0.7     0          not run 3,128.3    21,756
2026-12-25-cell-account        top      detailed route +92.9    0        +10.0    0          0       3,132.0    21,804
2026-12-25-release             rc_lane  sign-off       +52.7    0        +9.7     0          pass    4,916.3    31,620
2026-12-25-release             top      sign-off       +104.4   0        +7.4     0          pass    3,110.9    21,784
2026-12-25-release             top      flat timing    +55.8    0        +3.1     0          not run not read   not read
2026-12-25-1100-misses         rc_lane  sign-off       -26.1    -444.7   +9.7     0          not run 4,916.3    31,620
  (release layout at 909 ps)
2026-12-25-1100-misses         top      sign-off       -76.0    -80.2    +7.4     0          not run 3,110.9    21,784
  (release layout at 909 ps)
2026-12-25-1100-misses         top      flat timing    -89.2    -10,646  +9.9     0          not run not read   not read
  (release layout at 909 ps)
2026-12-25-1100-closure        rc_lane  global route   +42.5    0        +8.7     0          not run 4,905.7    31,621
  (1.1 GHz)
2026-12-25-1100-closure        rc_lane  detailed route +41.6    0        +10.0    0          0       4,907.4    31,642
  (1.1 GHz)
2026-12-25-1100-closure        top      global route   -13.1    -76.7    +1.6     0          not run not read   22,444
  (1.1 GHz)
2026-12-25-1100-closure        top      detailed route +3.3     0        +10.1    0          0       not read   22,491
  (1.1 GHz)
2026-12-25-1100-closure        top      flat timing    +3.3     0        +10.0    0          not run not read   not read
  (1.1 GHz)
2026-12-25-1100-closure        rc_lane  sign-off       +43.0    0        +9.5     0          pass    4,907.4    31,642
  (1.1 GHz)
2026-12-25-1100-closure        top      sign-off       +11.6    0        +7.3     0          pass    3,156.0    22,471
  (1.1 GHz, power open)
2026-12-25-release-1.1         rc_lane  sign-off       +52.7    0        +9.7     0          pass    4,916.3    31,620
  (1.0 GHz, clean checkout)
2026-12-25-release-1.1         top      sign-off       +104.4   0        +7.4     0          pass    3,110.9    21,784
  (1.0 GHz, clean checkout)
2026-12-25-release-1.1         rc_lane  sign-off       +43.0    0        +9.5     0          pass    4,907.4    31,642
  (1.1 GHz, clean checkout)
2026-12-25-release-1.1         top      sign-off       +11.6    0        +7.3     0          pass    3,156.0    22,471
  (1.1 GHz, clean checkout)
2026-12-25-release-1.1         top      flat timing    +3.3     0        +10.0    0          not run not read   not read
  (1.1 GHz, clean checkout)
2026-12-26-1100-dont-use       rc_lane  detailed route +41.0    0        +10.1    0          0       4,945.7    31,754
  (1.1 GHz, list held)
2026-12-26-1100-dont-use       rc_lane  sign-off       +42.2    0        +9.7     0          pass    4,945.7    31,754
  (1.1 GHz, list held)
2026-12-26-1100-dont-use       top      sign-off       +13.2    0        +7.4     0          pass    3,172.7    22,525
  (1.1 GHz, drop 2.245%)
2026-12-26-1100-dont-use       top      detailed route +11.0    0        +10.1    0          0       not read   22,444
  (1.1 GHz, strap pair)
2026-12-26-1100-dont-use       top      sign-off       +19.9    0        +4.7     0          pass    3,162.3    22,424
  (1.1 GHz, strap pair)
2026-12-26-1100-dont-use       top      flat timing    +10.9    0        +8.4     0          not run not read   not read
  (1.1 GHz, strap pair)
2026-12-26-eco1                rc_lane  ECO stage      +23.9    0        +10.0    0          0       4,935.6    31,802
  (ECO 1)
2026-12-26-eco1                rc_lane  sign-off       +39.0    0        +9.7     0          pass    4,935.6    31,802
  (ECO 1)
2026-12-26-eco1                top      ECO stage      +91.4    0        +10.1    0          0       not read   21,908
  (ECO 1)
2026-12-26-eco1                top      sign-off       +104.8   0        +7.4     0          pass    3,118.6    21,888
  (ECO 1)
2026-12-26-eco1                top      flat timing    +23.9    0        +3.1     0          not run not read   not read
  (ECO 1)
2026-12-26-release-1.2         rc_lane  sign-off       +52.7    0        +9.7     0          pass    4,916.3    31,620
  (1.0 GHz, clean checkout)
2026-12-26-release-1.2         top      sign-off       +104.4   0        +7.4     0          pass    3,110.9    21,784
  (1.0 GHz, clean checkout)
2026-12-26-release-1.2         rc_lane  sign-off       +39.0    0        +9.7     0          pass    4,935.6    31,802
  (ECO 1, clean checkout)
2026-12-26-release-1.2         top      sign-off       +104.8   0        +7.4     0          pass    3,118.6    21,888
  (ECO 1, clean checkout)
2026-12-26-release-1.2         rc_lane  sign-off       +42.2    0        +9.7     0          pass    4,945.7    31,754
  (1.1 GHz, clean checkout)
2026-12-26-release-1.2         top      sign-off       +19.9    0        +4.7     0          pass    3,162.3    22,424
  (1.1 GHz, clean checkout)
2026-12-26-rev2                rc_lane  finish         +44.5    0        +10.0    0          0       4,927.8    31,549
  (base, spares placed late)
2026-12-26-rev2                rc_lane  finish         +53.4    0        +10.1    0          0       4,938.5    31,659
  (base, spares fixed early)
2026-12-26-rev2                top      finish         +23.2    0        +10.1    0          0       not read   not read
  (base, test_mode at 20%)
2026-12-26-rev2                top      finish         +92.1    0        +10.1    0          0       not read   22,363
  (base, test_mode at 40%)
2026-12-26-eco2                rc_lane  ECO stage      +53.4    0        +10.1    0          0       4,938.5    31,659
  (ECO 2, metal only)
2026-12-26-eco2                top      ECO stage      +92.1    0        +10.1    0          0       not read   22,363
  (ECO 2, metal only)
2026-12-26-release-2.0         rc_lane  sign-off       +54.2    0        +7.8     0          pass    4,938.5    31,659
  (base, clean checkout)
2026-12-26-release-2.0         top      sign-off       +101.8   0        +5.7     0          pass    3,160.8    22,343
  (base, clean checkout)
2026-12-26-release-2.0         top      flat timing    +49.9    0        +10.1    0          not run not read   not read
  (base, clean checkout)
2026-12-26-release-2.0         rc_lane  sign-off       +54.2    0        +7.8     0          pass    4,938.5    31,659
  (ECO 2, clean checkout)
2026-12-26-release-2.0         top      sign-off       +101.7   0        +5.7     0          pass    3,160.8    22,343
  (ECO 2, clean checkout)
2026-12-26-release-2.0         top      flat timing    +49.9    0        +10.1    0          not run not read   not read
  (ECO 2, clean checkout)
2026-12-26-w6-first-pass       rc_lane  finish         +48.4    0        +10.1    0          0       6,873.2    44,107
  (six windows, first pass)
2026-12-26-w6-first-pass       top      finish         +8.8     0        +10.1    4          0       not read   26,943
  (six windows, first pass)
2026-12-26-w6-closure          top      finish         +47.4    0        +10.0    not read   0       not read   27,173
  (setup margin, 8 x 8 spares)
2026-12-26-w6-closure          top      finish         +31.0    0        +30.1    not read   0       not read   36,115
  (after sign-off, hold 30 ps)
2026-12-26-w6-closure          top      finish         +37.2    0        +10.1    1          0       not read   28,476
  (shift inputs to 35 ps)
2026-12-26-w6-closure          top      flat timing    +37.2    0        +9.8     1          not run not read   not read
  (shift inputs to 35 ps)
2026-12-26-release-3.0         rc_lane  sign-off       +51.6    0        +8.9     0          pass    6,873.2    44,107
  (w6, clean checkout)
2026-12-26-release-3.0         top      sign-off       +44.5    0        +8.0     0          pass    3,937.7    28,452
  (w6, clean checkout)
2026-12-26-release-3.0         top      flat timing    +37.2    0        +9.8     0          not run not read   not read
  (w6, clean checkout)
2026-12-26-lp-first-pass       rc_lane  finish         +32.8    0        +10.0    not read   0       4,927.5    31,401
  (gates, 109.3 x 72.9)
2026-12-26-lp-first-pass       rc_lane  sign-off       +35.7    0        +7.4     0          fail    4,921.4    not read
  (gates, 109.3 x 72.9)
2026-12-26-lp-power            rc_lane  finish         +33.8    0        +10.0    not read   0       not read   31,449
  (smaller clock buffers)
2026-12-26-lp-power            rc_lane  finish         +24.1    0        +10.1    not read   0       4,578.7    32,824
  (small drive strengths)
2026-12-26-lp-first-pass       rc_lane  sign-off       +30.6    0        +9.4     0          pass    4,577.4    32,791
  (low-power, frozen outline)
2026-12-26-lp-first-pass       top      clock tree     +10.9    0        -125.5   not routed not run not read   17,593
  (57 register gates)
2026-12-26-lp-first-pass       top      finish         +32.0    0        +10.0    not read   0       not read   22,932
  (SRAM gates only)
2026-12-26-lp-first-pass       top      sign-off       +78.8    0        +3.3     0          pass    3,218.5    22,912
  (low-power, frozen outline)
2026-12-26-lp-first-pass       top      flat timing    +22.4    0        +9.7     0          not run not read   not read
  (low-power, frozen outline)
2026-12-26-release-4.0         rc_lane  sign-off       +30.6    0        +9.4     0          pass    4,577.4    32,791
  (low-power, clean checkout)
2026-12-26-release-4.0         top      sign-off       +78.8    0        +3.3     0          pass    3,218.5    22,912
  (low-power, clean checkout)
2026-12-27-flag-clear          top      sign-off       not read not read -0.6     not read   not run not read   not read
  (low-power, cfg gate SE 0)
2026-12-27-flag-clear          top      sign-off       not read not read -0.1     not read   not run not read   not read
  (low-power, tree loads)
2026-12-27-flag-clear          top      finish         +28.9    0        +10.1    not read   0       not read   23,225
  (low-power, hold margin)
2026-12-27-flag-clear          rc_lane  sign-off       +30.6    0        +9.4     0          pass    4,577.4    32,791
  (low-power, same DEF)
2026-12-27-flag-clear          top      sign-off       +28.3    0        +2.7     0          pass    3,243.2    23,205
  (low-power, hold margin)
2026-12-27-flag-clear          top      flat timing    +22.4    0        +10.0    0          not run not read   not read
  (low-power, hold margin)
2026-12-27-flag-clear          rc_lane  sign-off       +54.2    0        +7.8     0          pass    not read   not read
  (ECO 2, same DEF)
2026-12-27-flag-clear          top      sign-off       +94.9    0        +4.3     0          pass    3,146.8    not read
  (ECO 2 on the new base)
2026-12-27-flag-clear          rc_lane  sign-off       +51.6    0        +8.9     0          pass    not read   not read
  (six windows, same DEF)
2026-12-27-flag-clear          top      sign-off       +39.4    0        +6.6     0          pass    3,964.0    not read
  (six windows)
2026-12-27-signoff-pass        top      sign-off       +64.2    0        +6.3     0          pass    3,115.3    not read
  (1.0 GHz, port unbuffered)
2026-12-27-signoff-pass        top      finish         +41.7    0        +10.1    not read   0       not read   not read
  (1.0 GHz, port buffer)
2026-12-27-signoff-pass        top      sign-off       +58.9    0        +5.9     0          pass    3,118.4    21,741
  (1.0 GHz, port buffer)
2026-12-27-signoff-pass        top      sign-off       +57.4    0        +5.9     0          pass    3,125.9    21,838
  (ECO 1, tree loads cased)
2026-12-27-signoff-pass        top      sign-off       +11.2    0        +5.5     0          pass    3,214.8    22,846
  (1.1 GHz)
2026-12-27-signoff-pass        top      sign-off       +94.9    0        +6.7     0          pass    3,146.8    22,007
  (revision 0x02 base)
2026-12-27-clean-signoff       rc_lane  sign-off       +52.7    0        +9.7     0          pass    4,916.3    31,620
  (1.0 GHz, clean checkout)
2026-12-27-clean-signoff       top      sign-off       +58.9    0        +5.9     0          pass    3,118.4    21,741
  (1.0 GHz, clean checkout)
2026-12-27-clean-signoff       top      flat timing    +41.7    0        +10.0    0          not run not read   not read
  (1.0 GHz, clean checkout)
============================== ======== ============== ======== ======== ======== ========== ======= ========== =======

2 Pictures
==========

The pictures are of the layouts of the release rows. The picture below is
of the placed partition, drawn from its DEF (``make LEVEL=rc_lane image``).

.. image:: rc_lane_place.png
   :width: 600

The picture below is of the routed partition, drawn from its final DEF (``make LEVEL=rc_lane image-route``). The M6 supply straps
run across it, the window bus and control pins lie on the east edge, and
the lane and output pins at the east ends of the north and south edges.

.. image:: rc_lane_route.png
   :width: 600

The pictures below are of the top, placed and routed, drawn from its DEFs
without the power mesh (``make LEVEL=alunite_rc top-image`` and
``top-image-route``). The partitions stand west and east of the SRAM
spine, and the lane and output buses run through the channels between the
partition rows.

.. image:: alunite_rc_place.png
   :width: 600

.. image:: alunite_rc_route.png
   :width: 600

The pictures below are of the 1.1 GHz grade's routed partition and top
(``make GRADE=1100 LEVEL=rc_lane image-route`` and ``make GRADE=1100
LEVEL=alunite_rc top-image-route``), on the same outline and floorplan,
from the layouts of runs/2026-12-26-1100-dont-use.rst.

.. image:: rc_lane_1100_route.png
   :width: 600

.. image:: alunite_rc_1100_route.png
   :width: 600

The pictures below are of ECO 1's routed partition and top (``make ECO=1
LEVEL=rc_lane image-route`` and ``make ECO=1 LEVEL=alunite_rc
top-image-route``). At this scale they match the release's, since the ECO
adds 191 and 147 cells in free sites and moves none.

.. image:: rc_lane_eco1_route.png
   :width: 600

.. image:: alunite_rc_eco1_route.png
   :width: 600

The pictures below are of the revision 0x02 base's routed partition and
placed and routed top (``make REV=2 LEVEL=rc_lane image-route``, ``make
REV=2 LEVEL=alunite_rc top-image`` and ``top-image-route``), from the layout
of the clean run of release 2.0. The spare groups are too small to pick out
at this scale; the floorplan document, section 3, gives their places.

.. image:: rc_lane_rev2_route.png
   :width: 600

.. image:: alunite_rc_rev2_place.png
   :width: 600

.. image:: alunite_rc_rev2_route.png
   :width: 600

The pictures below are of ECO 2's routed partition and top (``make ECO=2
LEVEL=rc_lane image-route`` and ``make ECO=2 LEVEL=alunite_rc
top-image-route``). They match the base's, since the ECO moves pins and
wires of 10 and 11 nets and no cell.

.. image:: rc_lane_eco2_route.png
   :width: 600

.. image:: alunite_rc_eco2_route.png
   :width: 600

The pictures below are of the six-window derivative's partition, placed and
routed, and its top, placed and routed (``make WINDOWS=6 LEVEL=rc_lane image
image-route``, ``make WINDOWS=6 LEVEL=alunite_rc top-image top-image-route``),
from the final layouts, whose DEFs the release 3.0 run rebuilt.

.. image:: rc_lane_w6_place.png
   :width: 600

.. image:: rc_lane_w6_route.png
   :width: 600

.. image:: alunite_rc_w6_place.png
   :width: 600

.. image:: alunite_rc_w6_route.png
   :width: 600

The pictures below are of the low-power build's partition and top, placed
and routed (``make LOW_POWER=1 LEVEL=rc_lane image image-route``, ``make
LOW_POWER=1 LEVEL=alunite_rc top-image top-image-route``), from the final
layouts of its first full pass, whose DEFs the release 4.0 run rebuilt.

.. image:: rc_lane_lp_place.png
   :width: 600

.. image:: rc_lane_lp_route.png
   :width: 600

.. image:: alunite_rc_lp_place.png
   :width: 600

.. image:: alunite_rc_lp_route.png
   :width: 600
