.. ==========================================================================
.. 2026-12-25-rc_lane-cts.rst
.. Clock tree of the lane partition
.. ==========================================================================

=====================================
Lane partition, clock tree
=====================================

1 Run
=====

The clock tree was built on the placed partition with ``make LEVEL=rc_lane
cts`` (flow/cts.tcl). Both clocks got a tree of BUFx12 buffers, estimated
with the resistance and capacitance of M5, on which the trunks are routed,
and bounded to 40 ps of skew. The constraints were then read again with the
tree standing, so that every port budget counts from the mean arrival of its
clock, and setup and hold were repaired in one call with a hold margin of
10 ps. The stage times four scenes in one session, functional and shift
mode each at SS and FF, and keeps the fanout limit of placement (24). The
stage took 25 s on 8 threads.

2 Results
=========

The figures below come from the stage log and
build/rc_lane/reports/4_cts_summary.rpt of the run that the route record
continues, before the RTL change of the record 2026-12-25-rc_lane-signoff.
Wires are estimated from the placement.

=========================================== ======================================
Figure                                      Value
=========================================== ======================================
core_clk tree                               329 buffers, 5,767 sinks, 4 levels
lane_clk tree                               14 buffers, 301 sinks, 2 levels
core_clk insertion, skew (tree builder)     169.9 to 182.5 ps, 12.6 ps
lane_clk insertion, skew (tree builder)     81.6 to 82.8 ps, 1.2 ps
largest clock slew at a register            25.5 ps
hold buffers                                731
setup WNS, func at SS                       +2.8 ps
hold WNS, func and shift at FF              +10.0 ps
cells, cell area                            30,773, 4,897.8 um2
utilization (cells and taps)                65.3%
=========================================== ======================================

From this stage on, the cell count and area leave out tap and fill cells,
as sign-off counts them. The placement record counted the 1,052 taps.

3 Findings
==========

3.1 Hold in shift mode
----------------------

Shift mode drives both clock pins from scan_clk, so the paths from lane_clk
registers into core_clk registers, which functional mode leaves to the
synchronizers, are timed there. The lane_clk tree is about 85 ps shorter
than the core_clk tree at SS, and about 50 ps at FF. Before repair, the
shift scene at FF missed hold on the first synchronizer stages of the Gray
pointer by up to 44 ps:

.. code-block:: text

   u_buffer.u_pointer_sync.stage1[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  122.37   78.08  -44.29 (VIOLATED)
   u_buffer.u_pointer_sync.stage1[3]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  122.20   78.24  -43.96 (VIOLATED)

Every stage after placement therefore loads both modes at both corners
(flow/scenes.tcl), and repair sees the shift paths. The functional scene at
FF had 978 hold misses before repair, 823 of them at the scan enable pins
(worst -28 ps), since scan_en has a minimum delay of 0 from the mean clock
arrival.

3.2 Constraints read again on the tree
--------------------------------------

scan_en carries an input delay on each clock. When the functional
constraints are read the second time, the first line that names scan_en
replaces its lane_clk delay, and the next line adds it again. The router's
strict mode stops at that replacement (STA-9738), so the clock tree stage
lets this one message pass. A trial that gave both of scan_en's delays
``-add_delay`` instead kept the stale core_clk delay from before the tree
next to the new one, which counts from edge 0 and not from the mean arrival.
That run started hold repair from far worse figures and was dropped:

============================ ===================== =====================
Figure before hold repair    Both delays added     One delay replaced
============================ ===================== =====================
endpoints that miss hold     6,296                 2,276
worst hold slack             -113.2 ps             -68.6 ps
hold after repair            -84.5 ps (not met)    +10.0 ps
============================ ===================== =====================

The constraint file is as before.

3.3 Input ports that drive nothing
----------------------------------

Once the port delays carry a reference pin, the router listed the 32 unread
bits of probe_data as unconstrained endpoints (STA-9764) and counted them
as untimed ends. For the runs of this record and of the route record, the
later stages let that message pass, and flow/timing_check.tcl passed an
input port that drives nothing and stopped at any other endpoint. Since
the probe bus was narrowed to the symbol that is read (record
2026-12-25-rc_lane-signoff), no input is unread, and the stages are back to
the strict check, in which any unconstrained endpoint stops them.
flow/timing_check.tcl still checks each mode, and stops where the count
that the report states differs from the names that it lists.

3.4 Setup on scan_en
--------------------

The worst setup path runs from scan_en through its buffer tree to the SE
pins (600 ps of input delay and 49 ps of setup time leave 321 ps), and hold
buffers on the same tree take its slack down to a few ps. In the first run
of this stage all 1,872 endpoints within 40 ps of the worst were scan
enable pins.

3.5 Fanout limit after placement
--------------------------------

The placement stage set a fanout limit of 24 for its own repair only. After
the first routed run, the floorplan check on the final DEF found a scan_en
net of 33 loads (``a net of its tree drives 33 pins, over 32``), left where
repair at global route had taken buffers out of the tree. Every stage from
the clock tree on now sets the same limit in both modes
(flow/scenes.tcl). It also bounds the tree's leaves, which drove up to 33
registers before. The table compares the two runs.

=========================================== ================ ================
Figure                                      Limit at place   Limit in every
                                            only             stage
=========================================== ================ ================
core_clk tree buffers                       229              329
core_clk insertion (tree builder)           168.5-176.5 ps   169.9-182.5 ps
setup WNS after the tree                    +4.4 ps          +2.8 ps
widest scan_en net, final                   33 loads         24 loads
final cells                                 31,305           31,657
final setup WNS (router's extraction)       +16.7 ps         +12.0 ps
floorplan check on the final DEF            1 failure        pass
=========================================== ================ ================


4 Not run
=========

Sign-off was not run on this database. Routing is in the record
2026-12-25-rc_lane-route.
