.. ==========================================================================
.. 2026-12-25-alunite_rc-flat.rst
.. Flat timing of the top with its partitions
.. ==========================================================================

==========================================
Top, flat timing across the hierarchy
==========================================

1 Run
=====

``make flat-timing`` reads the final netlists of the top and the partition,
links the top with its eight partition copies, reads the top's SPEF and the
partition's SPEF under each ``u_laneK``, and times both modes at SS and FF,
one mode and corner a session, with the top's constraints. Sign-off's own
timing of the top reads the partitions by their Liberty views, so the flat
run is the only one that sees a path through a partition's registers.

The first run, on the top of commit 2b5930b, failed setup in functional mode
at SS:

::

    func   SS     setup      -322.4    -11182033.2    51984   20 of 20  FAIL
        -322.4 path delay   u_lane1/u_lms.g_tap[1].u_tap.coefficient_triple[12]$_DFF_P_/SE
        -119.8 lane4_clk    u_lane4/u_capture.data[0]$_DFF_P_/D
         -91.0 lane0_clk    u_lane0/u_capture.data[2]$_DFF_P_/D

2 Diagnosis
===========

* ``scan_en`` was timed against the lane clocks with 200 ps of input delay
  counted from the mean lane clock arrival, and bounded at 800 ps to the
  core_clk flops. Flat, the mean arrival at the partitions' lane capture
  registers added 235 ps, and the path to the farthest SE pin took 647 ps
  (362 ps in the top, 285 ps in the partition). A partition's timing view
  nets out its own clock insertion, which hid the miss at the top.
* The lane budget of 450 ps counts from the mean arrival at the capture
  registers, which lie in the partitions. The top saw no register of the
  lane clocks and counted from the clock pin, so its repair left lanes 0
  and 4 with 8 hold buffers each that the flat reading cannot afford.

3 Fixes
=======

``scan_en`` and the scan inputs are static in functional use and are now
bounded like the resets: 800 ps from the pin to every flop, with no hold
relation, of which the partition keeps 400 ps from its own pin. The top
counts each lane's setup budget from the driver of the partition's
lane_clk pin plus the partition's own lane_clk insertion at SS (76 ps), and
its hold budget from the edge at the laneK_clk pin. Both levels were
rebuilt from synthesis.

Three more rounds followed on the top, each rebuilt from synthesis in about
2.5 minutes and read by the flat run:

* Shift at FF then missed hold by 16.4 ps at lane 4's data pins. In shift,
  scan_clk reached the lane_clk pins of row 0 about 200 ps after the mean
  of the top's registers and those of row 3 about 60 ps before it, because
  the scan_clk delay chains at the lane muxes were fitted on the average
  of all eight lanes, while scan_clk reaches the northern channels last.
  Each channel's chain is now fitted to its own lanes (18 stages for row 0,
  31 for row 3).
* The forwarded axi_aclk lost 18 ps of its shift hold slack from the fit on
  estimated wires to the routed ones, and ended at -5.2 ps. Its fit now aims
  at 30 ps.
* scan_en to the partitions' SE pins missed its bound by 32.5 ps. A
  partition's view checks scan_en against the partition's clock and nets
  the clock insertion out of the check, so the top's repair saw about
  160 ps of slack that the flat path does not have. The top now bounds
  scan_en to the partitions' pins at 640 ps as the view counts it (the
  partition takes up to 273 ps from its pin), where the pins are a macro's.

==================== ============= ============= =====================
Check, flat          First (ps)    Last (ps)     Flow's own, last
==================== ============= ============= =====================
func setup, SS       -322.4        +40.5         +40.5
func hold, SS        +32.1         +28.6         +28.6
func setup, FF       +68.8         +232.3        +235.5
func hold, FF        +11.3         +10.2         +10.2
shift setup, SS      +240.3        +267.7        +267.7
shift hold, SS       +24.8         +28.6         +28.6
shift setup, FF      +504.0        +518.5        +518.5
shift hold, FF       +10.4         +10.2         +10.2
==================== ============= ============= =====================

The partition's own setup slack rose from +17.5 to +40.4 ps once scan_en
left its core_clk budget.

4 Clocks and lane pins
======================

The clock report (``make clock-report``) and the lane pin timing (``make
lane-pin-timing``) pass on the last databases:

=============================== ============= ============= ===========
Figure                          SS (ps)       FF (ps)       Limit (ps)
=============================== ============= ============= ===========
core_clk insertion, latest      467.2         280.4         600
core_clk skew, flat             35.4          29.8          100
core_clk skew, one partition    11.7          10.8          80
lane clock insertion, latest    215.0         126.9         350
lane clock skew                 3.5           3.1           80
lane pin setup, worst lane      218.6         367.6         0
lane pin hold, worst lane       68.0          25.8          0
=============================== ============= ============= ===========
